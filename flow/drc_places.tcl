# Places where the sign-off DRC found a rule broken that the router does not
# check, as {layer x y} in um; the final stage routes the nets there again
# (reroute_drc_places in flow/scripts/reroute.tcl). The list holds places of
# the layout that this commit's flow gives, read from the sign-off command's
# DRC report of a run (run record named with each place).
set drc_places {
  {Metal2 988.32 1447.07}
}
# route-15 and route-16: M2.b, a notch within net _032863_ (runs/route_16.rst)
set drc_place_reach 0.3
