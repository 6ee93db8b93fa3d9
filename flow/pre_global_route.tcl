# layer adjustments
# Over the scatter SRAM field the macros block M1 to M4, and the 768 read data bits cross its west edge on
# M4 and M6 to reach the unpack. With the platform's 0.25 on every layer, global routing ended with 238
# overflows there, 130 on M4 and 99 on M6. The upper layers keep a tenth of their tracks for detailed routing.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# crossbar corner
# North of the scatter field's northwest corner the pack crossbar's multiplexers filled M2 to M6 to about 90%
# of their tracks at global route with no overflow reported, and the detailed router left 511 of its 524 last
# markers there, two thirds of them on M2 and M3 (run record "Router hot spot at the scatter field's northwest
# corner"). The global router keeps 30% of M2 to M4 back in that corner, which leaves the detailed router room
# for pin access. Held back on M2 to M7 at 35%, the through traffic moved onto M4 and M6 over the first SRAM
# column and overflowed 55 times there.
# The box starts above the field's halo: over a macro a layer has no tracks to hold back, and an adjustment
# there wrapped the router's capacity round to 65,532 (GRT-0113).
# With the box 15 um deep, 67 of the route stage's last 73 markers lay just north of it, 21 to 31 um above the
# field (run record "Clean-checkout run of commit 33c16b0"), so it now reaches 31.5 um up.
source $::env(QFM_ROOT)/flow/field.tcl
set corner_box [list [expr {$field_left - 25.0}] [expr {$field_top + 1.5}] [expr {$field_left + 15.0}] [expr {$field_top + 31.5}]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment $corner_box -layer $layer -adjustment 0.30
}
