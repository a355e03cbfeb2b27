Metal5 straps over the cells
============================

The grid of the placement runs had no Metal5 over the standard cells,
although the plan builds the block's grid from Metal5 and TopMetal1. Adding
Metal5 straps to the core grid failed in pdngen on the floorplan database
(``2_3_floorplan_tapcell.odb`` of commit 14092dd)::

    [WARNING PDN-0178] Remaining channel (10.0800, 185.0000) - (3124.8000, 204.3400) on Metal1 for nets: VSS, VDD
    [WARNING PDN-0178] Remaining channel (10.0800, 260.6000) - (1154.8800, 279.9400) on Metal1 for nets: VSS, VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps both run east-west. Where a 2 um Metal5 strap
lay over a rail, the rail's via stack up to each TopMetal1 strap had to pass
through Metal5, and pdngen left out every stack that would meet a strap of
the other net. The rails in a band around each strap pair then had no
connection, and the channel repair found no room for one.

We tried three placements of the strap pairs on the same database:

=============================== ======================= =========================
Metal5 straps (width, centre)   result                  rails under the straps
=============================== ======================= =========================
2.0 um at 30.0 um, over a rail  PDN-0179                stacks cut
1.8 um on rails of their net    passes, with Metal1 to  no stack, joined only
                                Metal5 connect          through the macro grids
1.8 um in mid-row (39.69 um)    passes                  none, every stack kept
=============================== ======================= =========================

The last one is in the flow. Each pair is 3.78 um apart, so both straps sit
in the middle of neighbouring rows, 0.36 um clear of the nearest via pad of
the other net (the Metal5 rule asks 0.24 um). The grid check then read::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO FLW-0942] Every supply pin is connected and both grids are whole.

The change only adds straps above the cells, so the floorplan and placement
ran again on it without any other change. The static drop is judged by the
sign-off run at the feed points of the sign-off configuration.
