# laypnr prices a long clock wire by the layers it expects to route it on. On the designed trunk
# that read the registers' skew as 0.46 ns where the extraction after routing gave 1.19 ns, while
# gcell centres with set_wire_rc, as OpenROAD estimates, read 1.09 ns.
set_global_route_estimate centers
