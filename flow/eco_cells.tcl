# Stronger and faster cells for the ECO round (flow/eco.tcl) and for the resizes that the slow timing sessions try
# (flow/eco_timing.tcl). Needs the libraries read and DONT_USE_CELLS set.

# a stronger cell of the same function and threshold voltage, outside the flow's list of cells not to use
set families [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(.+?)x(p?)(\d+)(p\d+)?f?_ASAP7_75t_(\w+)$} [$master getName] -> family point whole fraction vt]} continue
    set drive [expr {$point eq "p" ? "0.$whole" : "$whole[string map {p .} $fraction]"}]
    dict lappend families "$family $vt" [list $drive [$master getName]]
  }
}
# With a ratio, the weakest cell whose drive is at least that many times the present one, else the strongest.
proc stronger_cell {master_name {ratio 1.0}} {
  if {![regexp {^(.+?)x(p?)(\d+)(p\d+)?f?_ASAP7_75t_(\w+)$} $master_name -> family point whole fraction vt]} { return "" }
  set drive [expr {$point eq "p" ? "0.$whole" : "$whole[string map {p .} $fraction]"}]
  set pins [lsort [lmap mterm [[[ord::get_db] findMaster $master_name] getMTerms] { $mterm getName }]]
  set found ""
  foreach candidate [lsort -real -index 0 [dict get $::families "$family $vt"]] {
    lassign $candidate candidate_drive name
    if {$candidate_drive <= $drive} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    if {[lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] { $mterm getName }]] ne $pins} continue
    set found $name
    if {$candidate_drive >= $ratio * $drive} break
  }
  return $found
}

# a faster cell for a setup path: the same cell in SLVT, which has the same footprint and needs no move, else a
# stronger one. In the run of bdd0d0f the round found no stronger LVT cell for one of the four setup endpoints, and
# the worst path left at sign-off ran through 16 LVT cells.
proc faster_cell {master_name} {
  if {[regexp {^(.+_ASAP7_75t_)L$} $master_name -> stem]} {
    set name ${stem}SL
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred && [[ord::get_db] findMaster $name] ne "NULL"} { return $name }
  }
  return [stronger_cell $master_name]
}
