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
=====  ========  ========  ===============  =========  =====  ========  ========  =====  ================

Run C1 used an uncommitted copy of the RTL that preceded commit 7327836,
with ``ROQ_DEPTH`` at 32 (38,650 cells after synthesis). It fixed the depth
at 16. The records are in
rrs_chan_placement.rst (runs C1 and C2, there called A and B) and
rrs_top_placement.rst (run T1).
