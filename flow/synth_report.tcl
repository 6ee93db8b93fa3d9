read_db $::env(QFM_RESULTS)/1_synth.odb
set block [ord::get_db_block]

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# counts by kind
array set count {all 0 logic 0 buffer 0 tie 0 flop 0 scan_ready 0 macro 0 slvt 0}
array set sum {cells 0.0 macro 0.0 scan 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
    set sum(macro) [expr {$sum(macro) + [area $master]}]
    continue
  }
  incr count(all)
  set sum(cells) [expr {$sum(cells) + [area $master]}]
  if {[string match *_ASAP7_75t_SL $name]} { incr count(slvt) }
  if {[regexp {^(BUF|HB)} $name]} {
    incr count(buffer)
  } elseif {[string match TIE* $name]} {
    incr count(tie)
  } else {
    incr count(logic)
  }
  if {[$master isSequential]} { incr count(flop) }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavor]
      && ![string match {u_*reset_sync*} [$inst getName]] && ![string match {u_clock_gen?u_divider*} [$inst getName]]
      && ![string match {u_clock_gen?divider_q*} [$inst getName]]} {
    incr count(scan_ready)
    set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set sum(scan) [expr {$sum(scan) + [area $scan] - [area $master]}]
  }
}

set report [open $::env(QFM_REPORTS)/synth_cells.txt w]
foreach channel [list stdout $report] {
  puts $channel "revision $::env(QFM_REV), MERGE_WAYS $::env(MERGE_WAYS), WINDOW_DEPTH $::env(WINDOW_DEPTH)"
  puts $channel [format "%-40s %10d" "cells, all" $count(all)]
  puts $channel [format "%-40s %10d" "logic cells (no buffers, no ties)" $count(logic)]
  puts $channel [format "%-40s %10d" "buffers" $count(buffer)]
  puts $channel [format "%-40s %10d" "ties" $count(tie)]
  puts $channel [format "%-40s %10d" "flip-flops" $count(flop)]
  puts $channel [format "%-40s %10d" "flip-flops to be scan-swapped" $count(scan_ready)]
  puts $channel [format "%-40s %10d" "SLVT cells" $count(slvt)]
  puts $channel [format "%-40s %10d" "macros" $count(macro)]
  puts $channel [format "%-40s %10.1f" "cell area, um2" $sum(cells)]
  puts $channel [format "%-40s %10.1f" "cell area with scan flops, um2" [expr {$sum(cells) + $sum(scan)}]]
  puts $channel [format "%-40s %10.1f" "macro area, um2" $sum(macro)]
  foreach target {0.44 0.48} {
    set core [expr {($sum(cells) + $sum(scan)) / $target + $sum(macro)}]
    puts $channel [format "%-40s %10.0f  (%.1f x %.1f um at 1.5:1)" "core area at [expr {round($target * 100)}]%, um2" $core [expr {sqrt($core * 1.5)}] [expr {sqrt($core / 1.5)}]]
  }
}
close $report
