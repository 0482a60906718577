.. ============================================================================
.. 17_eco_extraction.rst : cluster ECO on the sign-off's extraction
.. ============================================================================

================================================
Run 21: cluster ECO on the sign-off's extraction
================================================

1. Cause
========

In release 1.1 the channel inputs ended at +10.1 ps of hold at FF at
sign-off (``ch_rd_data[31]``), against the 10 ps that every port path must
keep. The cluster ECO repaired hold to a 5 ps margin on the router's own
extraction, which reads the channel inputs' hold about 8 ps better than
the sign-off's extraction, so the figure that reached sign-off was set by
the difference between the two extractions and not by the flow's margin.
The final layouts were already extracted as sign-off extracts them
(``scripts/parasitics.tcl``), but only after the last stage.

The sign-off extraction of the ECO's own DEF was checked against the
sign-off run's SPEF of the final layout (run 19 layouts). The two files
differ only in the date line and in the name map, since the final DEF
also holds the fill cells, and every one of the 52,587 nets has the same
total capacitance. The sign-off's SS and FF files differ only in the date
line, so one extraction serves both corners.

2. Fix
======

Each ECO round now writes its layout as a DEF, extracts it in OpenROAD with
``scripts/parasitics.tcl``, and reads the SPEF for SS and FF before the
constraints. Repair then works on the sign-off's parasitics, and after the
round's routing the layout is extracted again in the same way for the
round's reports. The margins are those that the port paths need at
sign-off: 15 ps of setup and 12 ps of hold, where 5 ps of hold and 30 ps
of setup had been set to allow for the router's extraction. The round also
writes the worst port path of each group (``eco_1_after.port_paths.rpt``).
Ports join a group by name pattern and direction and tile pins by the
tile's master, so the coming ``ch_rd_credit`` output joins the channel
outputs, and the surplus hold buffers are looked for on every ``ch_*``
input. ``make port-paths`` gives the same table from a sign-off run's
layout and SPEF.

The flow's layout stages were run again at four threads from synthesis on
(``make final-cluster PNR_THREADS=4 THREADS=4``). Both netlists, every tile
stage, the tile views and the cluster stages up to routing came out
identical to those of the build at eight threads, so only the ECO and the
final stage changed. The ECO stage ran from the same routed database
and gave the same layout each time, three times in all. The settings of the last run differ from those of the second, which sign-off timed, only in a comment.

The ECO's report on the routed round agreed with sign-off to 0.1 ps on
whole-design hold at FF, as shown below:

.. code-block:: text

   eco_1_after.corners.rpt   hold   FF   WNS      13.8 ps  TNS        0.0 ps
   sign-off, --only slack    figures: period_ns=0.6667 setup_slack_ns=0.027072 hold_slack_ns=0.013806

3. Results
==========

Both layouts were timed with ``signoff run signoff/cluster.toml --only
slack -j 4``. The layout before the change, the build of the current main
branch, went to ``/var/cache/mttkrp/h-portpath/so_before``, and the new one
to ``/var/cache/mttkrp/h-portpath/so_after``. The worst path of each group
was then read from each run's layout and SPEF by ``make port-paths``. The
following table gives the results in ps.

.. list-table:: Cluster port paths and whole design at sign-off (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Group and check
     - Before
     - After
   * - Channel inputs, setup SS
     - +32.4
     - +27.1
   * - Channel inputs, hold FF
     - +10.1
     - +21.2
   * - Channel outputs, setup SS
     - +86.6
     - +87.1
   * - Channel outputs, hold FF
     - +52.5
     - +56.4
   * - Ring inputs, setup SS
     - +3483.2
     - +3483.2
   * - Ring inputs, hold FF
     - +107.8
     - +107.8
   * - Ring outputs, setup SS
     - +3902.4
     - +3902.3
   * - Ring outputs, hold FF
     - +146.0
     - +146.0
   * - Tile inputs, setup SS
     - +125.8
     - +125.8
   * - Tile inputs, hold FF
     - +60.0
     - +59.8
   * - Tile outputs, setup SS
     - +45.1
     - +45.6
   * - Tile outputs, hold FF
     - +25.9
     - +25.8
   * - Whole design, setup SS
     - +32.4
     - +27.1
   * - Whole design, hold FF
     - +9.8
     - +13.8
   * - Hold buffers added by the ECO
     - 314
     - 2,884
   * - Cells of the top, without fill
     - 51,819
     - 54,390
   * - ECO stage run time
     - 12 s, eight threads
     - 70 to 83 s, four threads

The worst channel input is now ``ch_rd_data[127]`` at FF and
``ch_rd_data[221]`` at SS. The extra hold buffers moved the channel
inputs' setup at SS from +32.4 to +27.1 ps, which is also the new
whole-design setup. The sign-off's ``slack`` check passed with all 42
items on both layouts. Each of the two extractions in the ECO took 27 s,
and they make up most of the stage's run time.

Two other hold margins were tried on the same routed database. A margin
of 14 ps added 4,914 hold buffers and gave +16.5 ps of hold and +27.7 ps
of setup at sign-off (``so_after14``), with the channel inputs at +21.2 ps
of hold. A margin of 10 ps added 3,037 buffers and gave +13.8 ps of hold in
the ECO's report, which was not timed at sign-off. Most of the buffers go
to ends that meet the margin narrowly, which the router pads on its own
for coupling, so the count follows the margin only loosely. The 12 ps
margin gave the same port figures as 14 ps with 2,030 fewer buffers.

4. Not checked
==============

- Only the ``slack`` check of sign-off was run. The clocks, electrical,
  SDC, equivalence, DRC, LVS, antenna and IR checks were not run on the new
  layout, and neither were the own checks or the power runs.
- The final stage still reports on the router's extraction, which now reads
  the channel inputs' setup worse than sign-off (+19.8 ps on
  ``ch_rd_data[126]``, against +27.1 ps for the worst channel input at
  sign-off).
- The tile's ECO still repairs on the router's extraction, and its port
  paths were not timed again.
- The 2,571 new cells of the top were not added to the README's cell
  counts, which stay those of the release.
