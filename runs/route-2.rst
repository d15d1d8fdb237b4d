route-2: the top's first global route
======================================

The top of commit 7f95673 (strip 260 um, outline 4,989 x 1,141 um) stopped
in global routing::

    Metal3    294967   243898   82.69%
    Metal5    395174   323804   81.94%
    Total    1238355   804896   65.00%   19 / 16 / 88220
    GRT-0116 Global routing finished with congestion.

The overflow is horizontal (56,835 of 76,381 tracks in the report) and lies
over the hub, x 1,750 to 3,250 um and y 800 to 1,100 um, under the two
hit-buffer memories. The strip's cells fill it to 60 to 75% in every 250 um
bin along its whole length, so the hub has no room to spread, and the
wires between the partitions, the configuration banks and the hub need
more horizontal tracks than 260 um of strip hold.

Routability-driven placement with a density of 0.55 left 117,804 tracks of
overflow and was dropped. The fix is a taller strip: the partition was
reshaped to 1,333 x 820 um (its area unchanged at 62%) and the strip sized
to about a third of its area, which gives 367 um and an outline of
5,444 x 1,197 um (4.55:1, 6.51 mm2). That run (route-3) left 12,724 tracks,
mostly on Metal3 and Metal5 at the hit buffer's west end.
