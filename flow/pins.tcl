set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# track grids of the pin layers: offset and pitch in um
# Hooks are sourced inside a procedure, so what place_side reads lives in the global namespace.
array set ::pin_track {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
array set ::pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set ::pin_depth 0.192
set ::die_size [list $die_width $die_height]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    set keyed {}
    foreach name $found {
      if {![regexp {\[(\d+)\]$} $name -> index]} { set index -1 }
      lappend keyed [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
    foreach item [lsort -index 1 -integer [lsort -index 0 $keyed]] {
      if {[lindex $item 2] ni $names} { lappend names [lindex $item 2] }
    }
  }
  if {![llength $names]} { error "no port matches $args" }
  return $names
}

# spread ports evenly over one edge segment, turning through the layers in order
proc place_side {names edge from to layers} {
  lassign $::die_size die_width die_height
  set depth $::pin_depth
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign $::pin_track($layer) offset pitch
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list $depth $::pin_width($layer)] }
      east  { set location [list $die_width $along]; set size [list $depth $::pin_width($layer)] }
      south { set location [list $along 0]; set size [list $::pin_width($layer) $depth] }
      north { set location [list $along $die_height]; set size [list $::pin_width($layer) $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# SRAM field edges, shared with the macro placement
source $::env(QFM_ROOT)/flow/field.tcl

# west: rasterizers, on M6 where the FIFO SRAMs cover M4
set middle [expr {$die_height / 2}]
place_side [ports rast0_valid rast0_ready rast0_quad*] west [expr {$middle + 2}] [expr {$die_height - 4}] {M6}
place_side [ports rast1_valid rast1_ready rast1_quad*] west 4 [expr {$middle - 2}] {M6}

# east: completion below warp dispatch, over the whole edge
set completion_top [expr {4 + ($die_height - 8) * 42.0 / 652}]
place_side [ports cmpl_valid cmpl_ready cmpl_token*] east 4 $completion_top {M4 M6}
place_side [ports warp_valid warp_ready warp_data*] east $completion_top [expr {$die_height - 4}] {M4 M6}

# south: clock and core reset at the west end, output merger up to the SRAM field
set south_start [expr {$fifo_column_right + 2}]
place_side [ports clk rst_n] south $south_start [expr {$south_start + 2}] {M5}
place_side [ports frag_valid* frag_ready frag_data*] south [expr {$south_start + 4}] [expr {$field_left - 2}] {M5 M7}

# north: test pins in the west part, then the control slave
set test_end [expr {$die_width * 0.22}]
place_side [ports test_mode scan_en scan_in* scan_out*] north 4 $test_end {M5 M7}
place_side [ports axi_rst_n ctl_phase axi_aw* axi_w* axi_b* axi_ar* axi_r*] north [expr {$test_end + 2}] [expr {$die_width * 0.62}] {M5 M7}
