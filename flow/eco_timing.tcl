source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
  puts "eco_timing: FAIL $message"
  exit 1
}

# session
# One mode and one corner a session, as at sign-off: with both corners loaded, axi_clk takes the slow latency up
# to its divider at FF as well, and hold misses appear there that sign-off does not see.
set eco_corner $::env(CORNERS)
set mode $::env(QFM_ECO_MODE)
set database $::env(QFM_ECO_DB)
set eco_dir $::env(QFM_ECO_DIR)
set margin $::env(HOLD_SLACK_MARGIN)
if {$eco_corner ni {slow fast}} { fail "one corner a session, slow or fast, not '$eco_corner'" }
if {$mode ni {func shift}} { fail "mode func or shift, not '$mode'" }
if {![file readable $::env(RESULTS_DIR)/$database.odb]} { fail "$::env(RESULTS_DIR)/$database.odb is missing" }

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics
# The first session of a database extracts with the platform's rules, which have one corner, and the others
# read its SPEF.
set spef $eco_dir/$database.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$database.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.part
  file rename -force $spef.part $spef
}
read_spef $spef

# the port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(QFM_ROOT)/flow/constraints/qfm_$mode.sdc
set_propagated_clock [all_clocks]

# hold below the margin
# Path ends go stale at the next timing query, so names and slacks are read first.
set holds [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set holds [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}

# the slow sessions also give setup for every pin that a fast session listed
set listed $holds
if {$eco_corner eq "slow"} {
  foreach fast_mode {func shift} {
    set file $eco_dir/${database}_${fast_mode}_fast.txt
    if {![file readable $file]} { fail "$file is missing: the fast sessions run first" }
    set source [open $file]
    foreach line [split [read $source] \n] {
      if {[lindex $line 0] ne "hold"} continue
      if {![dict exists $listed [lindex $line 1]]} { dict set listed [lindex $line 1] none }
    }
    close $source
  }
}

set out [open $eco_dir/${database}_${mode}_$eco_corner.txt w]
dict for {name hold} $listed {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { fail "endpoint $name not found" }
  set setup [get_property $object slack_max]
  if {$setup eq "" || $setup eq "INF"} { set setup none } else { set setup [format %.1f $setup] }
  if {$hold ne "none"} { set hold [format %.1f $hold] }
  puts $out "hold $name $hold $setup"
}

# setup misses and the slowest cells of each worst path
# The cells that a resize would speed up are those with the largest delay from input to output pin on the path,
# leaving out the launch register; the three slowest are the candidates, so that the round can take the next where
# the slowest has no faster cell (59 endpoints of the base revision's round of 3e92474 were left so).
set setup_paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
  set delays {}
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {$cell eq [get_cells -of_objects $previous_pin]} {
        lappend delays [list [expr {$arrival - $previous_arrival}] [get_full_name $cell] [get_property $cell ref_name]]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  set slowest {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $delays] 0 2] {
    lappend slowest [lrange $entry 1 2]
  }
  lappend setup_paths [list $endpoint $slack $slowest]
}

# resizes tried on the extraction
# A faster cell can slow its own path, since its larger input loads the cell before it: in the final drop's second
# round of 9617b81, place24903 taken from BUFx6f to BUFx8 moved u_unpack.frag_data[26] from -3.6 ps to -21.4 ps, and
# in the base revision's first round a larger head-row buffer moved u_ingress.head_valid into position_match0_q
# from -32.8 ps to -59.8 ps. So each candidate is resized here, on this session's extraction, timed and put back.
# It stays a candidate only if the total negative slack rises and the worst slack does not fall; the candidates of
# a path are listed by that rise, largest first, and a path with none is listed without cells. The worst paths'
# cells are tried first, at most trial_limit cells a session; the paths beyond keep their three slowest, untried.
source $::env(QFM_ROOT)/flow/eco_cells.tcl
set trial_limit 400
set trials [dict create]
set worst_before [sta::worst_slack -max]
set total_before [sta::total_negative_slack -max]
set tried 0
set beyond 0
set setup_misses 0
set lines {}
foreach entry [lsort -real -index 1 $setup_paths] {
  lassign $entry endpoint slack slowest
  set listed $slowest
  if {$tried + [llength $slowest] <= $trial_limit} {
    set gains {}
    foreach candidate $slowest {
      lassign $candidate inst master
      if {![dict exists $trials $inst]} {
        set faster [faster_cell $master]
        set gain ""
        if {$faster ne ""} {
          set cell [get_cells $inst]
          replace_cell $cell [lindex [get_lib_cells */$faster] 0]
          set worst_after [sta::worst_slack -max]
          set total_after [sta::total_negative_slack -max]
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          if {$worst_after >= $worst_before && $total_after > $total_before} { set gain [expr {$total_after - $total_before}] }
        }
        dict set trials $inst $gain
        incr tried
      }
      set gain [dict get $trials $inst]
      if {$gain ne ""} { lappend gains [list $gain $inst $master] }
    }
    set listed [lmap gain [lsort -real -decreasing -index 0 $gains] { lrange $gain 1 2 }]
  } else {
    incr beyond
  }
  set cells [concat {*}$listed]
  if {![llength $cells]} { set cells none }
  puts $out "setup $endpoint $slack $cells"
  incr setup_misses
}
if {abs([sta::worst_slack -max] - $worst_before) > 0.01 || abs([sta::total_negative_slack -max] - $total_before) > 0.01} {
  fail "setup after the tried resizes differs from before them"
}
set gaining [llength [lsearch -all -not -exact [dict values $trials] {}]]
puts "eco_timing: $database $mode $eco_corner: $tried resizes tried, $gaining raise the total negative slack, $beyond paths beyond the trial limit"

# slew over the limit, with the driver of each pin's net
set slew_misses 0
set report_file $eco_dir/${database}_${mode}_${eco_corner}_slew.rpt
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits > $report_file
set report [open $report_file]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { fail "slew pin $name not found" }
  set driver none
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $candidate]
    set driver "[get_full_name $cell] [get_property $cell ref_name]"
  }
  puts $out "slew $name $slew $limit $driver"
  incr slew_misses
}
close $report
if {$slew_misses != [sta::max_slew_violation_count]} {
  fail "read $slew_misses slew misses from the report, the timer counts [sta::max_slew_violation_count]"
}

# register clock pins over the clock slew target, with the driver of each pin's net, slow sessions only
# Sign-off limits the clock slew at register clock pins to 60 ps at TT. The wire sets it, so SS reads within 2 ps
# of TT (final drop of 9617b81: u_unpack.skid_data_q[38] at 116.0 ps at SS and 114.2 ps at TT), and these sessions
# list the pins over 50 ps.
set clock_slew_target 50.0
set clock_misses 0
if {$eco_corner eq "slow"} {
  foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {$slew <= $clock_slew_target} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { fail "clock pin [get_full_name $pin] has [llength $drivers] drivers" }
    set cell [get_cells -of_objects $drivers]
    puts $out "clock [get_full_name $pin] [format %.1f $slew] [get_full_name $cell] [get_property $cell ref_name]"
    incr clock_misses
  }
}
close $out

# summary line for the record
set figures {}
foreach side {max min} {
  lappend figures [format %.1f [sta::worst_slack -$side]] [format %.1f [sta::total_negative_slack -$side]]
}
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
set summary [open $eco_dir/${database}_${mode}_${eco_corner}_summary.txt w]
puts $summary "$mode $eco_corner [lindex $figures 0] [lindex $figures 1] $setup_misses [lindex $figures 2] [lindex $figures 3] $hold_misses $slew_misses"
close $summary
puts "eco_timing: $database $mode $eco_corner: [dict size $holds] endpoints below $margin ps of hold ($hold_misses below 0),\
  $setup_misses below 0 of setup, $slew_misses pins over the slew limit, $clock_misses register clock pins over $clock_slew_target ps"
