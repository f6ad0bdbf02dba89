Detailed route, stopped in the first iteration
==============================================

flow/drt.tcl started on the globally routed database of
runs/04_global_route.rst (commit 90cf7c3, 8 threads) and was stopped by hand
halfway through the router's first iteration, because it could not finish
in the time left to the session. Its last lines::

    [INFO DRT-0157] Number of guides:     580730
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 4879 violations.
        elapsed time = 00:14:11, memory = 9199.98 (MB).

At that rate the first iteration takes about 28 minutes. No detailed-route
database, GDS, extracted parasitics or sign-off figure exists yet, so the
routing, DRC, LVS, IR-drop and timing checks of sign-off have not run. The
next run starts from 5_grt.odb, which is unchanged.

A second detailed route, on the second tree (runs/06_tree_second.rst), was
stopped at 80% of its first iteration (12,528 violations after 35 minutes)
to give its cores to the route of the third tree (runs/08_route_third.rst).
