Global route of the second clock tree
=====================================

Run: ``make grt`` on commit ``f95199f`` (eight threads), from the second clock tree's database with its hold buffers (108,752 cells). The stage was still in the repair of its hook (repair_design, then setup repair and an incremental global route) when the session's work had to land, so only the first global route is recorded here.

Pin access took 16 minutes and the global route 33 minutes, on cores shared with other runs. The router needed its extra iterations again and dropped the non-default rule of 19 clock nets of the allocator's gated local-count trees (GRT-0273). It then reached zero overflow::

    Layer   Resource   Demand   Usage (%)   Total overflow
    M2        710141   358171     50.44%    0
    M3        993509   464652     46.77%    0
    M4        770364   303077     39.34%    0
    M5        755962   176402     23.33%    0
    Total    4277219  1478384     34.56%    0
    [INFO GRT-0018] Total wirelength: 1061245 um

Antenna checking found no violation. Against the route trial, the hold buffers and the balanced tree add 10% of wire and 2.8 points of total usage (1.5 on M2, 1.8 on M3).

Not run: the hook's repair to its end, detailed routing, and any timing with routing parasitics. The third clock tree's database, which replaces this one, has not been routed.
