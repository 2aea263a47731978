# release 1.2.1: the saturation flag as a metal-only change of release 1.2

# the base release's routed layout, built by the main tree's flow, as seen from this change's copy
export ECO_BASE_FLOW = ../../flow
export ECO_BASE_GDS_MD5 = 4786cda53a1f36c3fdd1cda63de7c79a

# the spare kinds that the change's gates are mapped onto (flow/spares.py places them)
export SPARE_LOGIC_MASTERS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 \
  sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_buf_4
