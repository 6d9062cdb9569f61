.. ==========================================================================
.. runs.rst -- table of implementation runs
.. ==========================================================================

==================
Praxidike-RRS Runs
==================

Every run that decided something is listed below, with the commit of its
sources. Timing is setup WNS and TNS at SS and hold WNS at FF, with ideal
clocks and placement parasitics until a clock tree is built. Overflow is
that of a trial global route on the placed database. No run has reached
detailed routing, so no DRC count exists yet. Area is the core of a
partition and the die of the top.

=====  ========  ========  ===============  =========  =====  ========  ========  =====  ================
Run    Level     Commit    Stage reached    WNS (ps)   TNS    Hold      Overflow  DRC    Area (um)
=====  ========  ========  ===============  =========  =====  ========  ========  =====  ================
C1     rrs_chan  none      placement        +0.7       0      +0.2      0         --     98.28 x 194.40
C2     rrs_chan  3c73e80   placement        +8.9       0      +0.0      0         --     92.88 x 182.52
T1     rrs_top   1e31413   placement        +19.4      0      +15.6     0         --     412.13 x 453.60
C3     rrs_chan  30faaac   placement        +84.7      0      +1.2      --        --     92.88 x 185.76
T2     rrs_top   30faaac   placement        +13.3      0      +15.6     0         --     412.13 x 457.92
=====  ========  ========  ===============  =========  =====  ========  ========  =====  ================

Run C1 used an uncommitted copy of the RTL that preceded commit 7327836,
with ``ROQ_DEPTH`` at 32 (38,650 cells after synthesis). It fixed the depth
at 16. The records are in
rrs_chan_placement.rst (runs C1 and C2, there called A and B) and
rrs_top_placement.rst (run T1).

Runs C3 and T2 are the placements of the corrected RTL (commit 5e396d6)
with the constraints of commit 30faaac, made by ``make top-place`` and
then ``chan-place-check``, ``chan-timing``, ``chan-early``, ``top-timing``
and ``top-congestion``. Run C3 has 32,842 cells after synthesis, 15.4%
SLVT, 53.2% utilization and SIGNOFF PARTIAL in early sign-off; no trial
global route was made of it. Run T2 has 22,012 cells of its own. Short
excerpts of their reports are in excerpts/placement_final.txt.

Between C2 and C3 the crossbar transmit port of the partition became a
skid buffer with a registered ready. In C2 the worst path ran from the
port ``xreq_tx_ready`` through the transmit stall logic into the reorder
queue (+8.9 ps). In C3 that path ends at the buffer (+110 ps), and the
worst path is the raw ``chan_rst_n`` gate on ``cpl_ready`` (+84.7 ps).
In the same step ``test_mode`` was held low in the partition flow. With it
free, the flow's own repair had reported -119.7 ps on a path from
``test_mode`` through the reset-synchronizer bypass into the reorder
queue, a path that exists only in test mode.

