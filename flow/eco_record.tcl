proc fail {message} {
  puts "eco_record: FAIL $message"
  exit 1
}
set eco_dir $::env(QFM_ECO_DIR)
set record_file $::env(QFM_ECO_RECORD)
set from $::env(QFM_ECO_FROM)
set to $::env(QFM_ECO_TO)
if {![file readable $record_file]} { fail "$record_file is missing" }

# timing before and after, from the sessions' summaries
proc summary {database mode corner} {
  set file_name $::eco_dir/${database}_${mode}_${corner}_summary.txt
  if {![file readable $file_name]} { fail "$file_name is missing" }
  set source [open $file_name]
  set line [string trim [read $source]]
  close $source
  if {[llength $line] != 9 || [lrange $line 0 1] ne [list $mode $corner]} { fail "unparsed summary '$line' in $file_name" }
  return [lrange $line 2 end]
}
set table {}
lappend table "" "timing, before and after (ps; misses are endpoints below 0, slew misses are pins over the limit):"
lappend table [format "%-6s %-6s %-20s %-22s %-14s %-20s %-22s %-14s %-14s" mode corner "setup wns" "setup tns" "setup misses" \
  "hold wns" "hold tns" "hold misses" "slew misses"]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set row [format "%-6s %-6s" $mode $corner]
    foreach before [summary $from $mode $corner] after [summary $to $mode $corner] width {20 22 14 20 22 14 14} {
      append row [format " %-*s" $width "$before to $after"]
    }
    lappend table $row
  }
}

# the router's verdict
set source [open $record_file]
set text [read $source]
close $source
foreach {label name} {"markers before" before "markers after" after "markers on nets routed again" on_eco} {
  if {![regexp -line "^$label: (\\d+)$" $text -> $name]} { fail "no '$label' line in $record_file" }
}
set out [open $record_file a]
foreach line $table { puts $out $line }
close $out
puts [join $table \n]

if {$on_eco > 0} { fail "the router left $on_eco markers on nets that the ECO routed again ($record_file)" }
if {$after > $before} { fail "the router left $after markers, $before before the ECO ($record_file)" }
puts "eco_record: markers $before before and $after after, none on the nets routed again"
