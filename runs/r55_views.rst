..
   ----------------------------------------------------------------------------
   r55_views.rst    The views' shift hold difference traced
   ----------------------------------------------------------------------------

==========================================================
Run r55: the hand-off views timed again in OpenROAD's timer
==========================================================

Runs r52 and r54 left one difference between the hand-off views and
sign-off unexplained: on both one-lane revisions the views' worst shift hold
at the slow corner is the output hold of ``result_data[20]``, about 0.07 ns
under sign-off's worst shift hold, while sign-off times that port at
+0.347 ns. Run r55 traced it on the views and sign-off folders that runs
r51 to r54 left in their second clean clone (commit f2d56ff), with the
target of section 1 run from commit 347c167, and no layout made again.

1 What was run
==============

1. Sign-off's own timing session of the one-lane base in shift mode at the
   slow corner (its final database, SPEF and the shift constraints, in
   OpenROAD's timer), with the path to ``result_data[20]`` reported.
2. The same report from the views' files (netlist, slow SPEF and delivered
   shift constraints), once in the place-and-route tool's timer, as the
   views are timed, and once in OpenROAD's timer.
3. ``make views-timing-open`` (``tools/``) on the views of all four
   layouts, which times every mode and corner of the views in OpenROAD's
   timer with the views' own script.

2 Cause
=======

The launch path (2.5963 ns at the port) is the same in all three reports to
0.1 ps. The capture side differs. In sign-off the output delay refers to
``u_trainer.u_scalar.reduction[24]/CLK`` and in the views to
``operands[84]/CLK``, two registers behind the scalar unit's clock gate.
Both OpenROAD sessions take that reference pin's arrival at the early edge
(0.95 derate, 2.1994 and 2.2046 ns) with no reconvergence credit, and the
place-and-route tool's timer takes it at the late edge (1.05 derate,
2.4364 ns) less 0.0417 ns of credit:

===============================  ====================  =============  ===========
Session                          Reference arrival     Credit         Slack
===============================  ====================  =============  ===========
Sign-off (OpenROAD)              2.1994 ns             0.0000 ns      +0.3469 ns
Views' files, OpenROAD           2.2046 ns             0.0000 ns      +0.3417 ns
Views' files, views' timer       2.4364 ns             -0.0417 ns     +0.1515 ns
===============================  ====================  =============  ===========

So the difference lies in the two timers' reading of a hold check against a
``-reference_pin``, not in the views' files. The other register named
accounts for 5 ps.

3 Worst slacks
==============

Worst slacks in ns of each layout's views, in the views' timer (as the views
check reads them) and in OpenROAD's, beside sign-off's (runs r52 and r54).
Setup first, then hold.

=============  ===========  ===================  ===================  ===================
Layout         Mode/corner  Views' timer         OpenROAD             Sign-off
=============  ===========  ===================  ===================  ===================
peqt-base      func slow    +0.2865 / +0.0960    +0.2869 / +0.0963    +0.2869 / +0.0963
peqt-base      func fast    +1.8869 / +0.0488    +1.8872 / +0.0499    +1.8733 / +0.0499
peqt-base      shift slow   +1.8820 / +0.1515    +1.8813 / +0.2217    +1.8813 / +0.2189
peqt-base      shift fast   +6.2545 / +0.0488    +6.2550 / +0.0499    +6.2550 / +0.0499
peqt-eco       func slow    +0.2865 / +0.0966    +0.2869 / +0.0968    +0.2869 / +0.0968
peqt-eco       func fast    +1.8869 / +0.0490    +1.8872 / +0.0500    +1.8733 / +0.0500
peqt-eco       shift slow   +1.8860 / +0.1521    +1.8853 / +0.2219    +1.8853 / +0.2191
peqt-eco       shift fast   +6.2557 / +0.0490    +6.2561 / +0.0500    +6.2561 / +0.0500
peqt2-base     func slow    +0.0709 / +0.1539    +0.0711 / +0.1546    +0.0711 / +0.1546
peqt2-base     func fast    +1.8715 / +0.0430    +1.8720 / +0.0466    +1.8720 / +0.0466
peqt2-base     shift slow   +4.0009 / +0.1539    +4.0014 / +0.1546    +4.0014 / +0.1546
peqt2-base     shift fast   +6.8784 / +0.0429    +6.8786 / +0.0466    +6.8786 / +0.0466
peqt2-eco      func slow    +0.0662 / +0.1549    +0.0689 / +0.1556    +0.0689 / +0.1556
peqt2-eco      func fast    +1.8717 / +0.0432    +1.8722 / +0.0466    +1.8720 / +0.0466
peqt2-eco      shift slow   +4.0009 / +0.1549    +4.0013 / +0.1556    +4.0013 / +0.1556
peqt2-eco      shift fast   +6.8784 / +0.0431    +6.8786 / +0.0466    +6.8786 / +0.0466
=============  ===========  ===================  ===================  ===================

OpenROAD's timer on the views' files agrees with sign-off within 0.003 ns
in every row but the one-lane fast setup, which both timers read 0.014 ns
above sign-off; that was within the check's 0.03 ns before and was not
traced. The views' timer differs from OpenROAD's by 0.07 ns in the one-lane
shift hold at the slow corner and by 0.004 ns at most elsewhere.

4 What changed
==============

The views check still reads the views' own timer. Its two allowed
differences (``flow/views_differences.toml``) and the integration notes
(section 9.1) now give this cause, and ``make views-timing-open`` repeats
the comparison on any layout whose views have been written. No layout, view
or sign-off run was made again, so the verdicts of runs r52 and r54 stand.
