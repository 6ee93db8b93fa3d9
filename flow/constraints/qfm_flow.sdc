# scan_en and test_mode stay free in the flow, so that shift and capture paths get hold repair too
set qfm_test_pins_free 1
source $::env(QFM_ROOT)/flow/constraints/qfm_func.sdc
