# the layout tool streams the design with the kit's cell and SRAM layouts; the SRAM's layout
# leaves some of its bit-cell kit cells empty, as the flow platform also allows
write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -allow_empty $::env(GDS_ALLOW_EMPTY) \
  -cells $::env(GDS_FILES) $::env(OUTPUT_GDS)
