.. ==========================================================================
.. rrs_top_placement.rst -- first placement of the top level
.. ==========================================================================

==============================
rrs_top Placement, First Run
==============================

The top level was synthesized with the eight partitions as hard macros,
floorplanned from the partition abstract, placed and repaired at the slow
and fast corners (``make top-place``, then ``top-timing`` and
``top-congestion``). The partitions enter as the abstract and timing models
that the partition's placed database gives (run C2 of the runs table), so
every top figure that crosses a partition rests on pre-clock-tree views and
is an estimate. The top's own RTL is that of commit 7327836.

1 Results
=========

The following table gives the main figures. Timing uses placement
parasitics and ideal clocks, with 40 ps setup and 8 ps hold uncertainty and
5% OCV.

==============================  ============================
Figure                          Value
==============================  ============================
Top's own cells (synthesis)     22,012 (plan 17,000)
Crossbar share                  20,378, of which 8,792 in
                                the spine input buffers
Die                             412.128 x 453.600 um
Spine, between partition rows   70.2 um
Channels between partitions     10.37 um
Setup WNS / TNS, SS             +19.4 / 0 ps
Hold WNS, SS / FF               +41.3 / +15.6 ps
Setup WNS, FF                   +155.5 ps
Global-route overflow           0 on every layer
==============================  ============================

The spine height was derived from the nets that cross its centre line.
1,738 nets cross it, against the architecture's estimate of about 1,280,
because the estimate leaves out the descriptor ports of the partitions and
the sideband bits. At 25.5 usable tracks per micrometre on M4 and M6 this
needs about 68 um, which the track grid rounds to 70.2 um. A trial global
route of the placed top then used 51.9% of the M4 tracks and 47.1% of the
M6 tracks on the centre line (759 of 1,462 on M4).

2 Worst Paths
=============

The following table lists the worst setup paths at SS.

=====================================  ====================  =========
Start                                  End                   Slack
=====================================  ====================  =========
core_rst_n (raw reset)                 ch6_cmd_valid         +19.4 ps
u_request input buffer 2, out_tag[4]   u_chan4/xreq_rx_data  +89.4 ps
=====================================  ====================  =========

The reset path is bounded at one core cycle by ``set_max_delay`` in both
SDCs, and 367 ps of its 731 ps lie inside the partition's timing model (the
raw-reset gate on ``cmd_valid``). The register path runs from a spine input
buffer through the output arbiter of partition 4 and the switch onto the
long wire to that partition. Its delay comes from a grant buffer with a
fanout of 35 and an AO22 with 185 ps of output slew on the wire.

3 Faults Found and Fixed
========================

The detailed placement optimizer moved cells out of the region that holds
the descriptor ingress register at the spine centre, and detailed placement
then stopped with DPL-0008 and DPL-0033. The optimizer is off at the top
(``ENABLE_DPO = 0``). The region also keeps crossbar cells out of its 20 um
strip, so the crossbar is placed in two parts around it.

The via stacks from M2 to M7 under every M7 strap show as columns above 85%
in the congestion map of the spine, with no overflow.

4 Not Run
=========

Clock tree, routing, extraction, the top's own scan chains 32 to 35, and a
whole sign-off run were not run. The early sign-off of the top passes
(SIGNOFF PARTIAL) only with a typical-corner partition view, which the
partition flow now writes.
