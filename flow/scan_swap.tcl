set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "port scan_en not found" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# swap every plain flop for the scan flop of its size and threshold
# Both have only QN, so the swap keeps the polarity. The reset synchronizers and the clock divider stay plain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} continue
  set name [$inst getName]
  if {[string match {u_*reset_sync*} $name] || [string match {u_clock_gen?u_divider*} $name] || [string match {u_clock_gen?divider_q*} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

# flops left out
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan swap: [$inst getName] ([$master getName]) stays off the chains"
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain kept plain"
