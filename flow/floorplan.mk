include $(QFM_ROOT)/flow/outline.mk
export FOOTPRINT_TCL = $(QFM_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(QFM_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(QFM_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(QFM_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(QFM_ROOT)/flow/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
