.. ==========================================================================
.. rrs_chan_placement.rst -- first placements of the channel partition
.. ==========================================================================

===================================
rrs_chan Placement, First Two Runs
===================================

The channel partition was taken through synthesis, floorplan, global
placement with its check, resizing, detailed placement and post-placement
repair at the slow and fast corners (``make chan-place-check``). Run A used
a copy of the RTL with ``ROQ_DEPTH`` at 32, frozen under ``build/`` because
the sources were still changing. Run B is the committed RTL with
``ROQ_DEPTH`` at 16, built from the committed configuration. Run B was
built twice from a clean synthesis, before and after the supply test
described in section 3 moved, and gave the same figures both times. It
takes about 11 minutes on four cores.

1 Results
=========

The following table gives the figures of both runs. Timing is at SS with
placement parasitics, ideal clocks, 5% OCV (10% on the SRAMs), 40 ps setup
and 8 ps hold uncertainty, scan flops and clock gates in place, and the scan
controls held low. Hold is at FF. The SRAMs have a typical view only, so
every figure that crosses them is an estimate.

==========================  ===============  ===============
Figure                      Run A            Run B
==========================  ===============  ===============
ROQ_DEPTH                   32               16
Cells after synthesis       38,650           31,624
Cells after placement       40,444           33,036
Scan flops                  8,731            7,057
Core (um)                   98.28 x 194.40   92.88 x 182.52
Utilization                 53.4%            53.5%
SLVT share                  14.1%            14.6%
Setup WNS / TNS (SS)        +0.7 / 0 ps      +8.9 / 0 ps
Hold WNS (FF)               +0.2 ps          +0.0 ps
Global-route overflow       0                0
Early sign-off              PARTIAL          PARTIAL
==========================  ===============  ===============

The cell counts include 2,135 to 2,289 tap cells after placement. The
global-route figure comes from a trial ``global_route`` on the placed
database, with M2 to M6 at 0.25 adjustment. Its highest use was 36% on M3.

2 Worst Paths
=============

The following table lists the worst setup paths of run B at SS.

==============================  ==============================  =========
Start                           End                             Slack
==============================  ==============================  =========
xreq_tx_ready                   u_roq/state[1][5]               +8.9 ps
xreq_tx_ready                   u_roq/older[0][83]              +13.6 ps
bank 0 middle_vector[2]         u_valley/new_estimate[30]       +154 ps
u_receive/out_valid             bank 1 256x128 SRAM             +533 ps
==============================  ==============================  =========

The binding paths start at the crossbar ready ``xreq_tx_ready``, which has
750 ps of the period outside the partition. It passes the transmit stall
logic of ``u_xport`` and the lookup handshake into the age matrix and entry
state of ``u_roq``, ten cells and 424 ps after the pin. The bank grant, compare and SRAM
enable path, named by the architecture (section 5) as the critical one,
has more than 500 ps to spare.

3 Faults Found and Fixed
========================

The first placement check stopped global placement with twelve failures.

::

   place check: check_setup: Warning: There are 2 unconstrained endpoints.
   place check: supply pin u_retry_table/place13691/VDD is not on the grid
   place check: ... 4762 supply pins off the grid in all

The two endpoints were the first stages of ``u_chan_reset_to_core`` and
``u_core_reset_to_chan``. Each is timed by the reset's ``set_max_delay``
(``report_checks`` shows a met max_delay path), which ``check_setup`` does
not count. The supply pins belonged to buffers that timing-driven placement
had added, which receive their supplies at the next ``global_connect``. The
check now accepts an endpoint with a max_delay path and runs
``global_connect`` before the supply test. It then passed on both runs.

The scan swap was first an odb script after the floorplan that made each
flop again as SDFH. The canonical SDC written after it had lost the pin
lists of the FIFO exceptions, and macro placement stopped on it.

::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

Synthesis now maps every flop to its scan twin under its own name, and the
floorplan hook only moves SE from its tie cell to ``scan_en`` (flops) and to
the test enable (inferred clock gates).

A grid connectivity test (``check_power_grid``) was then added to the
check after global placement, and stopped it on cells that are not yet
legal.

::

   place check: supply net VDD: [WARNING PSM-0038] Unconnected shape on net VDD
       at (5.699um, 154.308um) - (5.861um, 154.326um), layer: M1.

The shape is the M1 supply pin of a three-site cell that global placement
had left between rows. The test now runs after the last legalization of the
placement stage, where it passed. On a copy of the placed database with one
cell moved by half a row it failed with PSM-0039 on that cell.

4 Not Run
=========

The clock tree, routing, parasitic extraction, IR drop, DRC and LVS were
not run. The timing models and LEF abstract in ``build/rrs_chan/views`` come
from the placed database with ideal clocks and placement parasitics, so
their figures are estimates until a routed database replaces them.
