Route-19: the DRC place routed again
====================================

Route-19 is ``make -k signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14`` in a clean clone of commit f28c0ba, run from an empty build folder with HOME empty, started at 08:49 UTC on 2026-12-26. Commit f28c0ba is route-18's flow (antenna cells at the clock gates' enables) with the final stage's routing of the places in ``flow/drc_places.tcl`` (``route_16.rst``).

This record is written while the run goes on; the results follow as the run gives them.
