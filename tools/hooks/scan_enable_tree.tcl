# scan_en and test_mode are held by case analysis in the functional constraints, and the router's
# repair leaves such nets unbuffered unless asked
repair_design -case_ports
