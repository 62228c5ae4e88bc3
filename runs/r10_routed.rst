..
   ----------------------------------------------------------------------------
   r10_routed.rst    Routed layout and GDS of the one-lane design
   ----------------------------------------------------------------------------

=========================================
Run r10: routed layout
=========================================

This run routes the clock-tree layout of run r09 to a GDS. The stages and
their run times on 8 threads are listed below. The clock report runs twice,
once on the routed layout and once against a limit it must break.

================  ==========================  =========
Target            Result in ``build/flow/``   Time (s)
================  ==========================  =========
``cts``           ``9_cts.odb`` and ``.def``  50
``groute``        ``10_groute.odb``           8
``route``         ``11_droute.odb``           24
``final``         ``final/peqt.gds``          10
``clock-report``  ``checks/clock.log``        76
================  ==========================  =========

1 Global route
==============

Before the global route every SRAM input, except those from tie cells, and
every gate that an SRAM output drives gets an antenna diode, as the SRAM
views carry no antenna values: 1,292 diodes. The global route uses the
layer adjustments of the flow settings (Metal2 0.65, Metal3 0.50, Metal4
and Metal5 0.15) and runs up to 100 rounds against overflow. It stopped
with 6 tracks over the adjusted capacity, on 6 gcell edges that all have
free tracks. The overflow of each region is listed below.

=================  ========  ========  =======  ===========  ==========  ==========
Region             Width     Height    Density  Over edges   Overflow    Worst use
=================  ========  ========  =======  ===========  ==========  ==========
lane_channel         1862.9     691.6    35.8%            3           3        108%
tap_channel          1862.9     171.5    34.3%            3           3        114%
north_band           1862.9      35.5    14.6%            0           0          \-
west_column           219.8    1432.6     2.9%            0           0          \-
corridor               80.2    1432.6    22.7%            0           0          \-
spine                 293.6    1397.2    19.5%            0           0          \-
=================  ========  ========  =======  ===========  ==========  ==========

The tap channel's edges lie at x = 1030 um, y = 1066 to 1087 um, beside
the east end of tap bank 0 where its read data and the regressor's inputs
turn into the spine. The lane channel's lie at x = 842 to 886 um, y = 461
to 475 um, in the scalar unit. Run r08 had 2 tracks at the same places
after placement. Padding the cells there by one or two sites, ending the
rounds early or late, and routing without timing left 4 to 8 tracks, so the
check of ``make groute``, which wants none in the lane and tap channels,
the spine and the corridor, fails:

::

  groute: overflow of 3 tracks in lane_channel
  groute: overflow of 3 tracks in tap_channel

Every one of the 3,512 SRAM signal pins has an access point. The count
reads the router's own access points, and on the clock-tree layout, before
they are found, it gives 3,512 pins without one.

2 Detailed route
================

Fill cells (``sg13g2_fill_1`` to ``_8``, no decap) go in before the
detailed route: 104,472 of them. The route used Metal1 to Metal5, with no
signal on TopMetal1 or TopMetal2. It began with 15,713 violations and ended
with none after 8 iterations. Its antenna step found 232 nets over the
rules and mended them with 280 jumpers, and the antenna check then finds
none. The figures of the route are listed below.

===============================  ====================
Figure                           Value
===============================  ====================
Router violations                0
Antenna violations               0
Signal wire                      2,609,374 um
Metal1                           82,288 um
Metal2                           575,330 um
Metal3                           874,572 um
Metal4                           531,450 um
Metal5                           545,732 um
Vias                             300,200
Standard cells, without fill     38,877 (600,909 um2)
Antenna diodes                   1,292 (7,033 um2)
===============================  ====================

3 Timing
========

The router's own timing on extracted wires, after its repair rounds, is
given below in ns.

==========  =======  ======  =======  ======
Scene       Setup    TNS     Hold     TNS
==========  =======  ======  =======  ======
func_slow   0.216    0.000   0.129    0.000
func_fast   1.818    0.000   0.053    0.000
shift_slow  4.683    0.000   0.226    0.000
shift_fast  6.936    0.000   0.056    0.000
==========  =======  ======  =======  ======

Sign-off's slack, electrical and clocks checks passed on ``12_final.def``
(``--only slack,electrical,clocks``, 1 min 47 s):

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=8.474 setup_slack_ns=0.073649 hold_slack_ns=0.061075

Its worst setup slack is 0.074 ns in the functional mode at the slow
corner, 0.14 ns below the router's, and its worst hold slack 0.061 ns at
the fast corner in both modes.

4 GDS
=====

``final/peqt.gds`` (56 MB) holds the routed DEF with the kit's cell and
SRAM layouts merged by KLayout. Every placed cell found its layout, and
the SRAMs' empty bit-array placeholders are allowed. The signal pins lie on
Metal3 and Metal4 at datatype 2 with their names at datatype 25, as the
kit's layer map gives, and the supply pins on TopMetal1. The routed block
is shown below, with the metals and the cell outlines.

.. image:: r10_routed.png

5 Unchecked
===========

The overflow check fails, as above. The kit's DRC and LVS decks, the
stricter antenna deck and the drop analysis have not been run on the GDS,
nor sign-off's routing, antenna and layout checks. The clock report's
latency spread (0.405 ns) and sign-off's clock skew (0.407 ns) are not
held to a limit of their own.
