export MAX_ROUTING_LAYER = M7
# the stock repair after global routing fixes every setup endpoint; global_route.tcl repairs as after the tree
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(QFM_ROOT)/flow/global_route.tcl

# the fakeregfile abstracts have no layout, which stops the GDS merge
export GDS_ALLOW_EMPTY = fake.*
