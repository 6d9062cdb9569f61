.. ==========================================================================
.. rrs_top_route.rst -- clock tree and routing of the top level
.. ==========================================================================

==================================
rrs_top Clock Tree and Routing, T3
==================================

The top was taken from its placement through the clock tree and global
routing on interim views of the partition, written from the partition's
clock-tree database of run C5 with propagated clocks and placement
parasitics. Every top figure below rests on those views and is an
estimate. The top's own chains 32 to 35 were stitched after global
placement, grouped by clock net, 998 flops each.

1 Clock Tree
============

The tree builder first hung partitions up to 200 um apart on one leaf.
Each north and south pair of partitions now gets its own leaf
(``-macro_clustering_size 2 -macro_clustering_max_diameter 90``). The
top's registers are balanced against the partition pin latency plus the
partition's own insertion, read from its slow timing view.

Two early tree runs stopped in hold repair with
``[ERROR RSZ-0060] Max buffer count reached`` (6,010 and then 3,023 hold
endpoints). The chains crossed between gated branches of the tree, and
grouping each chain by clock net brought the count to 826. The completion
inputs of the partitions (512 bits) ask for 94.5 ps of hold at FF behind
their short channel-clock trees, and are repaired with delay cells, so
the buffer allowance was raised to 40%.

The following table gives the clock figures at SS after the tree, with
placement parasitics.

==================================  ===============  ===========
Figure                              Measured         Limit
==================================  ===============  ===========
Partition clock pins                274 to 330 ps    220 (plan)
Partition insertion (interim view)  220 to 393 ps    310 (plan)
Top registers                       672 to 744 ps    --
Core insertion                      744 ps           595
Skew of the top's own registers     72 ps            --
==================================  ===============  ===========

2 Routing
=========

The following table gives the stages reached.

==================  ===========  =====  ================  =========  ========
Stage               WNS (ps)     TNS    Hold (ps)         Overflow   Cells
==================  ===========  =====  ================  =========  ========
Placement           +13.1        0      met               --         --
Clock tree          +1.24        0      +10.0             --         28,343
Global route        +1.07        0      +10.02            0          29,021
==================  ===========  =====  ================  =========  ========

Global routing used 15.0% of the resources (M4 26.3%). Its repair fixed 19
slew and 1 capacitance violations. The first detailed route was stopped
by the kernel after 51 minutes::

    Out of memory: Killed process 27841 (openroad.bin) ... anon-rss:12284120kB

while the partition's own detailed route (about 13 GB) ran beside it.
Detailed routing was then started again from the global route on four
threads. It had 16,375 markers after its first iteration and 4,936 after
its second, about 70 minutes in, and was stopped in its third to leave
the machine to the last checks of the session::

    [INFO DRT-0199]   Number of violations = 16375.
    [INFO DRT-0199]   Number of violations = 4936.

The top has no routed database, GDS or whole sign-off run yet. Its global
route database is the starting point of the next run, which should use
the routed partition views of run C6 and more threads, alone on the
machine.
