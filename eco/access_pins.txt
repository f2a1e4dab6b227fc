# Pins without an access point (DRT-1231) on which the ECO's router
# stopped, one per line, as the router names them. Their nets are routed
# again from the start of eco/layout.tcl.
# qp-2 (signoff-13's build): an old register's D pin beside the change
normalize/bundle\[1\].entry\[14\]\[10\]$_DFFE_PP_/D
