.. ============================================================================
.. 14_views_sdc.rst : timing views fix and stand-alone hand-off SDC
.. ============================================================================

==========================================================
Run 17: timing views and the hand-off SDC of release 1.1
==========================================================

1. Views check
==============

1.1 Cause
---------

The views check of run 13 failed on one arc of the cluster's Liberty view,
the setup of ``ring_out_ready`` falling at SS (view 662.8 ps, routed
651.9 ps). The path ends at ``u_ring_node.ring_out_data[54]`` through the
gate ``_46711_`` (AO332x1), whose inputs A2 and A3 are both tied to the net
``net9371`` (B2 and B3 share ``_25714_``). The router writes the views, and
by default its timer counts inputs of one gate that carry the same net as
switching together. This adds 10.5 ps to the gate's A2 rise at SS before
the derate, which neither the sign-off timer nor the check's timer counts
(Implementation tool set-up, Section 5). The two timers agree on every
other stage of the path. The gate's stage in the path reports of the two
timers, derate included, is shown below.

.. code-block:: text

   router   30.09   81.79   812.07 ^ _46711_/Y (AO332x1_ASAP7_75t_R)
   sta      30.06   70.80   801.05 ^ _46711_/Y (AO332x1_ASAP7_75t_R)

No other arc of the check's sample was over 10 ps. The check samples eight
ports of each direction and clock. A comparison of every port showed the
same effect on the hold of ``ring_in_valid`` falling, 8.8 ps at SS, and the
fix below moved 808 of the view's 2,716 arcs at SS by more than 0.01 ps,
none of the others by more than 5.8 ps.

1.2 Fix
-------

Both abstract stages source ``tools/hooks/views.tcl`` before the views are
written, and the hook sets the router to time such inputs one at a time, as
the sign-off timer does. The abstracts rerun when the hook changes. The
check and its 10 ps tolerance are unchanged. The tile's port arcs did not
change, and its minimum period went from 660.91 to 660.27 ps at SS.

The following table gives the worst difference between view and routed
timing, view less routed, before and after the fix. The check samples 32
arcs of each kind at each corner, and the full comparison (``--ports
1000``) takes 650 setup and hold arcs and 708 output arcs.

.. list-table:: Cluster view against the routed cluster (ps)
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Comparison
     - Corner
     - Before
     - After
     - Worst arc before
   * - check, setup
     - SS
     - +10.89
     - -0.35
     - ``ring_out_ready`` fall
   * - check, setup
     - TT
     - +7.34
     - +0.14
     - ``ring_out_ready`` fall
   * - check, setup
     - FF
     - +5.65
     - +0.19
     - ``ring_out_ready`` fall
   * - all ports, setup
     - SS
     - +10.89
     - -0.35
     - ``ring_out_ready`` fall
   * - all ports, setup
     - TT
     - +7.34
     - +0.26
     - ``ring_out_ready`` fall
   * - all ports, setup
     - FF
     - +5.65
     - +0.28
     - ``ring_out_ready`` fall
   * - all ports, hold
     - SS
     - +8.75
     - +0.28
     - ``ring_in_valid`` fall
   * - all ports, hold
     - TT
     - +5.51
     - -0.18
     - ``ring_in_valid`` fall
   * - all ports, hold
     - FF
     - +3.77
     - -0.20
     - ``ring_in_valid`` fall

The output arcs, late and early, stayed within 1.4 ps and did not change.

``make check-views`` now passes on both levels:

.. code-block:: text

   cluster timing   SS setup   32 arcs, worst  -0.35 ps at ring_in_data[0] fall (ring_clk: view 243.3, routed 243.7)
   cluster timing   SS late    32 arcs, worst  +1.37 ps at ring_out_data[27] fall (ring_clk: view 681.8, routed 680.5)
   PASS cluster views: lef, liberty, timing at SS, TT, FF; timing within 10 ps
   PASS tile views: lef, liberty, timing at SS, TT, FF; timing within 10 ps

The row ``views_ring_out_ready`` is taken out of ``signoff/pending``, and
the row ``handoff_sdc_spef`` of Section 2.2 took its place until the
extraction change of Section 2.3.

2. Hand-off SDC
===============

2.1 Form
--------

The committed constraints source the sign-off installation's procedure for
the mean clock arrival, so the hand-off SDC did not load without it.
``scripts/handoff_sdc.tcl`` now writes one file for each level, mode and
corner from the committed constraints. It loads the sign-off run's netlist
and SPEF of the corner in a timer, reads the constraints with the budgets on
their virtual clocks, takes the reference register of each clock from the
run's timing report, and measures that register's late and early clock
arrival. The file carries them as numbers: an input delay is the budget
plus the arrival, an output delay the budget less the arrival, with the late
arrival for ``-max`` and the early arrival for ``-min``. The measured mean
of each reference register agreed with the run's own figure within 0.5 ps,
which the script requires. The clocks are propagated without a variable.

The midpoint alone does not reproduce the sign-off. With the cluster's
``core_clk`` arrival at SS written as its mean, 566.5 ps, every input port's
slack moved by 15 to 38 ps. With the late and early arrivals, 604.709 and
528.301 ps, the input slacks matched to 0.00 ps. Outputs take the same
pairing, late for ``-max`` and early for ``-min``.

2.2 Check
---------

``make check-handoff-sdc`` loads each mode's file at SS and FF in a fresh
timer with the hand-off views alone, times the path of every port line of
the sign-off run's ``sta.tsv`` (setup at SS, hold at SS and FF) and fails on
a difference over 2 ps, on a missing path, on an input without a delay or
bound, and on any line that sources a file or uses the installation's
procedures. The numbers came from the release sign-off runs (run 14).

In ``scan_shift`` every clock gate's SE is held at 1, and the timer then
drops the kit's CLK to GCLK fall arc with the condition ``(ENA) + (!ENA *
SE)``. The first ``scan_shift`` run found no path to any register behind a
gate (``scan_in[5] -> ...mem_wdata_q[0][1][49]/SI: no path here``). The
check reads run-time copies of the sequential libraries without that
condition in ``scan_shift``, as the sign-off does.

The check ran on the hand-off of this run, whose SPEF is the router's
extraction, and on a copy of it with the sign-off run's SPEF in its place.
The following table gives the worst difference, here less sign-off, and
the number of port lines beyond 2 ps.

.. list-table:: Hand-off port slacks against run 14 (ps)
   :header-rows: 1
   :widths: 14 14 10 26 36

   * - Level
     - Mode
     - Corner
     - Router SPEF
     - Sign-off SPEF
   * - tile
     - both
     - SS
     - -14.22, 436 of 1,140 lines
     - +0.00, PASS
   * - tile
     - both
     - FF
     - +9.58, 54 of 570 lines
     - +0.00, PASS
   * - cluster
     - both
     - SS
     - -63.24, 1,767 of 1,792 lines
     - -0.00, PASS
   * - cluster
     - both
     - FF
     - -34.12, 827 of 833 lines
     - -0.00, PASS

.. code-block:: text

   check_handoff_sdc: FAIL cluster func SS: 1767 lines beyond 2.0 ps; 1792 port lines of max min,
     738 of 798 ports, worst -63.24 ps at max setup ring_in_valid -> u_ring_node.skid_data[1][20]$_DFFE_PP_/D
     (sign-off 3679.52, here 3616.29)
   check_handoff_sdc: PASS cluster func SS: within 2.0 ps; 1792 port lines of max min, 738 of 798 ports,
     worst -0.00 ps at max output setup u_ring_node.ring_out_data[46]$_DFFE_PP_/QN -> ring_out_data[46]
   bad input caught: check_handoff_sdc: FAIL tile func SS: 570 lines beyond 2.0 ps; 1140 port lines of
     max min, 497 of 498 ports, worst -20.00 ps at max setup scan_in[5] -> u_gather.mem_wdata_q[0][1][49]$_DFFE_PP_/SI
   bad input caught: check_handoff_sdc: FAIL tile func SS: constraints/tile_func.sdc reaches outside the
     hand-off set in 4 lines, the first at line 13: if {[info exists ::clock_tree_built] && $::clock_tree_built} {

The numbers of the SDC files therefore reproduce the sign-off, and the
hand-off SPEF is not the one that sign-off timed. The two extractions read the same rules file but give
different loads, for example 11.96 against 12.83 fF on ``ch_rd_data[10]``
and 3.25 against 2.87 fF on ``net9371``. The arrivals of the files were measured on
the sign-off's SPEF, and the router's SPEF changes the clock tree as well
as the data paths. With the hand-off as it stands, 107 channel inputs of
the cluster read negative setup slack at SS, down to -12.85 ps at
``ch_rd_data[70]`` (+9.78 ps in sign-off), and ``ch_rd_data[10]`` reads
-9.51 ps against +3.43 ps. The sign-off lines name one start for each end, so a port whose
registers' worst path starts elsewhere is not compared on its own: at SS
these are 59 bits of ``ch_rd_data``, whose port registers' worst paths start
at ``ch_rd_valid`` or at inner registers, and ``scan_en``, which the case
analysis holds.

2.3 Extraction
--------------

The sign-off extracts each level with OpenROAD from the final DEF, with the
platform's cut resistances, while the flow's parasitics step ran the
router's own extraction on its database with the same rules file.
``scripts/parasitics.tcl`` now reads the final DEF in OpenROAD, sets the cut
resistances of the platform's RC settings and extracts there. On the run 14
layouts the SPEF of each corner equals the sign-off's to the byte, the date
line aside, at both levels (commit d26bc4d). The tile's timing views now
read this extraction too, as the cluster's did, instead of the router's
estimate. The row ``handoff_sdc_spef`` is taken out of ``signoff/pending``.

3. Not checked
==============

- The tile's new views change the cluster's inputs, so ``make`` lays the
  cluster out again. That layout was not run: the abstracts and the hand-off
  were made from the release layouts with ``-o build/cluster/final/final.odb``.
  Only the tile's minimum period changed.
- The SDC check did not run on a sign-off run of its own layout, since no
  sign-off was run here. Its numbers come from run 14 on the same layouts.
- TT was written but not compared.
- The comparison of every port of the views ran as ``check_views.py cluster
  --ports 1000`` outside ``make``. ``make check-views`` samples eight ports
  of each direction and clock, as before.
- The SDC check was not run again on the run 14 layouts after the
  extraction change of Section 2.3. It runs on the release 1.1 layouts
  (``16_release_1_1.rst``).
