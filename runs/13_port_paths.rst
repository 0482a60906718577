.. ============================================================================
.. 13_port_paths.rst : port paths in the flow and at sign-off
.. ============================================================================

===============================================
Run 16: port paths in the flow and at sign-off
===============================================

1. Cause
========

On the release layout (run 14) the flow's own timer gave +23.9 ps setup at
SS on ``ch_rd_data[10]`` and sign-off gave +3.4 ps, on the same routed
database. The flow's worst port path was ``ch_rd_data[70]`` at +20.5 ps.
Each term of the 20.4 ps was measured in sessions of the flow's timer on
that database, changing one thing at a time, and the last session came
within 0.5 ps of sign-off's report:

.. code-block:: text

   ch_rd_data[10] -> u_ch_if.rd_data_q[10]          setup SS    hold FF
   flow, final stage as run                          +23.87      +46.94
   constraints read after extraction                 +16.24      +49.93
   one corner alone in the session                   +15.98      +50.45
   one corner alone, sign-off's SPEF                  +3.52      +54.62
   sign-off                                           +3.43      +54.17

The setup terms are listed below.

.. list-table:: Terms of the setup difference on ch_rd_data[10] at SS
   :header-rows: 1

   * - Term
     - Flow
     - Sign-off
     - Share
   * - Reference register, picked before the wires had parasitics
     - 571.5 ps late arrival
     - 579.1 ps
     - 7.6 ps
   * - One reference for SS and FF together
     - nearest over both corners
     - nearest at SS
     - 0.3 ps
   * - Extraction, data path from the port
     - 264.6 ps
     - 274.9 ps
     - 10.3 ps
   * - Extraction, capture against reference clock
     - -64.2 ps
     - -66.0 ps
     - 1.8 ps
   * - Extraction, setup time (input slew)
     - 31.9 ps
     - 32.3 ps
     - 0.4 ps
   * - Timer and libraries
     - own timer
     - sign-off's, with its copy of the SEQ libraries
     - 0.1 ps

Every stage from the clock tree on read the constraints before the timer
had parasitics, so the mean clock arrival was taken over an unwired tree
(273.5 ps at SS against 541.8 ps extracted). The register chosen as the
input delay's reference then clocked 7.1 ps before the extracted mean at SS
and 3.4 ps before it at FF. With the constraints read after extraction, the
two timers take the same mean within 0.1 ps (566.44 and 566.50 ps on
sign-off's SPEF, over 16,805 registers).

The flow's extraction gives the clock tree 4.4% less latency than sign-off's
(mean 541.8 against 566.5 ps at SS) and the long wire behind
``rebuffer696`` 10 ps less delay. With the same SPEF the driver model
agrees: the timers split the port arc and the first wire differently (22.0
and 31.1 ps on the port) but give the same sum within 0.01 ps. Both derate
cells and nets by 5% and credit no reconvergence to an input delay on a
reference pin, so the reference's late arrival (604.7 ps) against the
capture register's early one (538.7 ps) costs 66 ps, although the capture
register clocks 8.8 ps after the mean. The three hold buffers on the path
took 116.9 ps at SS in the flow and 113.9 ps at sign-off.

For output ports the timers differ in kind. Sign-off counts an output delay
from the reference's late arrival on a setup check and its early arrival on
a hold check, without reconvergence credit. The flow's timer takes the
other arrival and credits the shared tree. On ``ch_wr_data[2]`` at SS, with
sign-off's SPEF in both, the flow gave +35.1 ps and sign-off +71.8 ps. The
flow is pessimistic on outputs and needs no correction.

2. Fix
======

The cluster's tree and route stages now read the constraints again once the
wires have parasitics, after the placement estimate and after the
global-route estimate. At both levels each ECO extraction and the final
extraction are followed by the constraints. Repair keeps SS and FF in one
session, since the shared reference costs at most 0.5 ps.

Hold repair on global routes still pads the channel inputs for a tree that
extraction shows shorter. The ECO now takes a hold buffer off a channel
input path where the extracted hold slack, less 25 ps, still meets the hold
margin and setup on the path is below 40 ps, and hold repair then puts back
what is short. The cluster ECO's setup margin is 30 ps instead of 20 ps,
because the flow's extraction still reads the channel inputs up to 12 ps
faster than sign-off's. The clock tree was left as it was. At sign-off the
256 read data registers clock within 5.7 ps before and 6.5 ps after the
mean at SS, and within 4.6 ps before and 3.3 ps after it at FF, so moving
their leaves would only trade setup at SS against hold at FF.

The tile's tree and route stages were left as they were, after trial
layouts of the tile. With the constraints after the estimate, the tree
stage's setup repair started 3.8 ps worse (-136.2 ps on the clock gate
enables behind ``bc_valid``), took the target to be out of reach and
stopped at -46.8 ps, where it otherwise reaches -3.3 ps. With the
constraints after the global-route estimate as well, hold repair padded the
``bc_data`` inputs further and sign-off setup on ``bc_data[36]`` fell from
+11.4 to +2.7 ps. With the ECO and final stages alone changed it was
+7.4 ps, since the flow's extraction reads the ``bc_data`` inputs about
10 ps faster than sign-off's. The tile ECO's setup margin is 25 ps instead
of 5 ps for that reason.

The cluster was laid out from the clock tree stage on, on the release
placement and the release tile. The tile was then laid out again from its
ECO stage on, and its views written. The cluster's floorplan stage ran on
the new views and gave the same database, so the later cluster stages
stood.

3. Results
==========

The worst path of each port class is given below, for the release layout
and the new one, from the flow's final report and from
``signoff run signoff/cluster.toml --only timing``. The fourth column is the
flow's timer on the new layout with sign-off's SPEF, read for each corner.

.. list-table:: Worst cluster port paths (ps)
   :header-rows: 1

   * - Class and check
     - Run 14 flow
     - Run 14 sign-off
     - Run 16 flow
     - Run 16 flow, sign-off SPEF
     - Run 16 sign-off
   * - Channel in, setup SS
     - +20.5
     - +3.4
     - +29.7
     - +24.7
     - +24.9
   * - Channel in, hold FF
     - +27.0
     - +26.1
     - +23.1
     - +19.4
     - +19.9
   * - Channel out, setup SS
     - +37.5
     - +71.8
     - +32.1
     - +53.0
     - +76.3
   * - Channel out, hold FF
     - +26.5
     - +48.3
     - +24.9
     - +26.9
     - +49.1
   * - Ring in, setup SS
     - +3461.6
     - +3487.1
     - +3458.2
     - +3472.9
     - +3473.4
   * - Ring in, hold FF
     - +121.2
     - +123.5
     - +127.7
     - +128.0
     - +128.2
   * - Ring out, setup SS
     - +3898.4
     - +3930.9
     - +3904.5
     - +3905.6
     - +3914.1
   * - Ring out, hold FF
     - +147.3
     - +158.0
     - +148.4
     - +145.4
     - +150.2

On inputs the flow's timer on sign-off's SPEF is within 0.5 ps of sign-off,
and the rest of each input difference is extraction. Outputs differ by the
reference arrival described above. The new channel inputs' worst setup path
starts at ``ch_rd_valid``, and the worst ``ch_rd_data`` path has +28.3 ps.
Sign-off's timing groups passed on the new layout, and gave the same
figures again with the new tile's views:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 1011 s
   PASS  sdc          21 of 21 items passed, 1012 s
   port_skew/func/SS/core_clk: 0.0097583 ns (at most 0.033335), u_ch_if.rd_valid_q$_SDFF_PP0_/CLK
   figures: period_ns=0.6667 setup_slack_ns=0.024893 hold_slack_ns=0.010753

The hold buffers and cells of the cluster are given below.

.. list-table:: Hold buffers and cells of the cluster
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
   * - Hold buffers on channel input paths
     - 788
     - 454
   * - Hold buffers in the top
     - 4,619
     - 3,993
   * - Placed cells without fill
     - 52,851
     - 52,466
   * - Worst setup SS, sign-off
     - +3.4
     - +24.9
   * - Worst hold FF, sign-off
     - +11.1
     - +10.8

The tile's port paths are listed below, on the release layout and on the
new one, from the flow's final report and from ``--only timing`` on the
tile's database.

.. list-table:: Worst tile port paths (ps)
   :header-rows: 1

   * - Class and check
     - Release flow
     - Release, flow on sign-off SPEF
     - Release sign-off
     - New flow
     - New sign-off
   * - Inputs, setup SS
     - +20.3
     - +12.0
     - +11.4
     - +22.1
     - +22.7
   * - Inputs, hold FF
     - +12.7
     - +10.3
     - +10.2
     - +16.9
     - +17.9
   * - Outputs, setup SS
     - +57.0
     - +60.4
     - +94.0
     - +56.2
     - +91.4
   * - Outputs, hold FF
     - +27.4
     - +27.2
     - +47.2
     - +28.2
     - +46.7

On the new tile the worst input path at SS runs from ``bc_valid`` into a
clock gate enable in both timers. Its worst hold at FF is +10.1 ps on an
internal scan path (``u_apart.g_element[0].forward_q``), as in the release.

4. Not checked
==============

Only the timing checks of sign-off were run, on both new layouts, and all
of them passed. No hand-off views, equivalence, antenna, DRC or LVS checks
were run on either layout. The flow's own router check found no marker on
either. The ECO was not run with sign-off's SPEF, which the flow can read
for it (``ECO_SPEF_DIR``).
