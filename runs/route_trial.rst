Route trial
===========

Run: global and detailed routing of the first clock tree's database (before its hold repair, so without hold buffers), with the ORFS steps of commit ``f342b59`` run by hand on a copy, the global-route hook reduced to the net renaming, eight threads. It was a trial of the routing settings, not a candidate for sign-off.

Global routing reached zero overflow only after the 30 extra iterations, and took 19 minutes after 10 minutes of pin access. To relieve congestion the router dropped the non-default rule of 28 clock nets (GRT-0273), all on the allocator's gated local-count trees::

    Layer   Resource   Demand   Usage (%)   Total overflow
    M2        710139   347932     48.99%    0
    M3        993509   447059     45.00%    0
    M4        770364   280985     36.47%    0
    Total    4277217  1359280     31.78%    0
    [INFO GRT-0018] Total wirelength: 967398 um

The detailed router's first iteration took 100 minutes and ended with 51,994 violations; the second had not reached 10% after 25 more minutes, so the run was stopped. Antenna checking after global routing found no violation.

Decided: no database is taken through detailed routing before the tree is balanced and hold is repaired, since the first tree's timing would not be signed off. The crowding on M2 and M3 and the long first iteration are the things to watch on the next routing run; lower global-route adjustments on those layers, as the kit notes suggest, were not tried.
