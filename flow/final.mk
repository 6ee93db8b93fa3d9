export PRE_FINAL_REPORT_TCL = $(QFM_ROOT)/flow/layer_rc.tcl
