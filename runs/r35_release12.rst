..
   ----------------------------------------------------------------------------
   r35_release12.rst    Release 1.2: power and area recovery
   ----------------------------------------------------------------------------

=====================================================
Runs r35 to r39: release 1.2, power and area recovery
=====================================================

Release 1.2 lowers the power and the standard-cell area of both designs at
their frozen outlines and unchanged targets. Runs r35 to r38 are the
layouts of the recovery, built in the working checkout: run r35 with the new
hold repair, clock tree leaves, antenna round and the SRAM banks' read
gates, run r36 with the derivative's routed hold margin and antenna rounds
after the routed repair, run r37 with the derivative's smaller reset tree
leaves, and run r38 with the routed power recovery. Trials x1 to x14 were
single stages on the placements of runs r32 and r35, judged at the clock
tree stage (section 3). Run r39 is the whole sign-off of run r38's layouts
with ``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``: the base
layouts rebuilt at eight threads from a clean checkout (commit 3834357,
final DEFs 8e1de9469bc4 and 4758e663e609, byte for byte those of run r38)
and the ECO revisions made on them at commit d827ea8. The release command
did not run to its end within these runs (section 10); the release is run
r44 (``runs/r40_release12_close.rst``).

The verdicts of run r39 were:

::

  peqt-base: not ended when this record was written; ERROR ir (VSS drop, time-out) already
  SIGNOFF FAIL peqt-eco (not signed off): 27 passed; failed: ir, lvs; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS peqt2-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO revision's two failures are time-outs, not findings: the static
drop of VSS (``openroad had not finished after 60 minutes``) and the LVS
extraction (``magic had not finished after 60 minutes``), while the
machine ran that sign-off beside a release attempt and three other
sign-offs and had run out of memory once (section 10). Its VDD drop passed
(0.709%), and the base revision passed both checks on the same layout in
a release attempt (section 10). The check must run again on an idle machine.

The layout pictures of the four revisions follow: one lane base and ECO,
then the derivative's base and ECO.

.. image:: r39_peqt_base.png
   :width: 600

.. image:: r39_peqt_eco.png
   :width: 600

.. image:: r39_peqt2_base.png
   :width: 600

.. image:: r39_peqt2_eco.png
   :width: 600


1 Where power and area went in release 1.1
==========================================

The figures below are those of run r33 (release 1.1 at commit 794fb04), base
revisions, slow corner, on sign-off's workload. The logic power is
``power_mw`` less ``macro_power_mw``. The fast corner's power comes from
``make power-report`` (sign-off's fast parasitics and workload activity), run
on the same layouts; its slow-corner reading is 0.1 to 0.2% under
sign-off's.

=============================  =================  =================
Power (mW)                     One lane           Derivative
=============================  =================  =================
Total, slow corner             27.610             45.259
Macros                         7.299              12.032
Logic (total less macros)      20.311             33.227
Clock network                  5.264              7.754
Registers (sequential)         10.837             17.536
Combinational                  4.210              7.936
Internal                       21.063             33.386
Switching                      6.497              11.808
Leakage                        0.049              0.065
Total, fast corner             39.253             64.018
Logic, fast corner             30.165             48.802
=============================  =================  =================

The routed cells by function follow, with sign-off's power of each cell
summed by class (``scripts/cell_classes.py``). Synthesized logic is every
cell that keeps its synthesized master, and cells resized or rebuilt by
repair are those with a synthesized name and another master, and the cells
that repair's remapping made. Placement and fan-out buffers are the
buffers and inverters that timing-driven placement's repair put on the
synthesized fan-out trees.


One lane, run r33:

==================================  =======  ==========  ======  =============  ==============  ============  ==========
Class                               Cells    Area (um2)  Share   Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)
==================================  =======  ==========  ======  =============  ==============  ============  ==========
synthesized logic                   23,039   217,303     35.1%   0.904          1.709           11.36         2.624     
scan flops                          4,646    295,101     47.7%   10.187         0.636           14.59         10.837    
clock gates                         22       679         0.1%    0.032          0.005           0.04          0.037     
clock tree buffers and inverters    1,138    15,716      2.5%    2.015          2.550           2.07          4.567     
SRAM clock chains                   54       1,101       0.2%    0.298          0.209           0.15          0.507     
hold-back delay cells               24       348         0.1%    0.080          0.073           0.04          0.153     
cells resized or rebuilt by repair  712      7,114       1.1%    0.034          0.152           0.53          0.186     
hold-repair cells                   2,367    18,010      2.9%    0.102          0.057           1.43          0.160     
placement and fan-out buffers       4,870    36,375      5.9%    0.125          1.009           3.17          1.138     
design-rule buffers                 324      2,805       0.5%    0.016          0.083           0.25          0.099     
port buffers                        237      1,798       0.3%    0.001          0.002           0.14          0.002     
reset tree buffers                  0        0           0.0%    0.000          0.000           0.00          0.000     
tie cells                           2,158    15,662      2.5%    0.000          0.000           0.03          0.000     
antenna diodes                      1,292    7,033       1.1%    0.000          0.000           0.00          0.000     
ECO cells                           0        0           0.0%    0.000          0.000           0.00          0.000     
standard cells                      40,883   619,046     100.0%  13.793         6.484           33.81         20.311    
macros                              10       1,103,666           7.270          0.013           15.57         7.299     
fill                                103,356  1,224,020           0.000          0.000           0.00          0.000     
==================================  =======  ==========  ======  =============  ==============  ============  ==========

The hold-repair cells by the ends they sit on:

=============================  =====
Chain from, to                 Cells
=============================  =====
register to SRAM DIN           1,250
register to scan data pin      694  
register to register data pin  223  
logic to register data pin     141  
logic to SRAM DIN              16   
register to SRAM ADDR          11   
register to logic              10   
logic to SRAM ADDR             9    
input port to logic            6    
logic to scan data pin         5    
logic to logic                 2    
all                            2,367
=============================  =====

Hold-repair cells by master: sg13g2_buf_1 2,176, sg13g2_buf_2 102, sg13g2_buf_4 89


Derivative, run r33:

==================================  =======  ==========  ======  =============  ==============  ============  ==========
Class                               Cells    Area (um2)  Share   Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)
==================================  =======  ==========  ======  =============  ==============  ============  ==========
synthesized logic                   31,329   295,241     34.8%   1.505          2.852           15.51         4.372     
scan flops                          5,950    378,146     44.6%   15.882         1.635           18.78         17.536    
clock gates                         23       709         0.1%    0.035          0.013           0.04          0.048     
clock tree buffers and inverters    1,483    20,338      2.4%    2.896          3.958           2.58          6.856     
SRAM clock chains                   66       1,366       0.2%    0.364          0.280           0.19          0.644     
hold-back delay cells               46       668         0.1%    0.133          0.074           0.08          0.207     
cells resized or rebuilt by repair  869      8,207       1.0%    0.054          0.278           0.61          0.333     
hold-repair cells                   4,571    34,929      4.1%    0.206          0.094           2.81          0.303     
placement and fan-out buffers       6,413    49,239      5.8%    0.286          2.438           4.62          2.729     
design-rule buffers                 543      4,534       0.5%    0.034          0.160           0.42          0.194     
port buffers                        237      1,780       0.2%    0.001          0.002           0.14          0.003     
reset tree buffers                  1,171    21,521      2.5%    0.000          0.000           2.02          0.002     
tie cells                           2,974    21,584      2.5%    0.000          0.000           0.04          0.000     
antenna diodes                      1,850    10,070      1.2%    0.000          0.000           0.01          0.000     
ECO cells                           0        0           0.0%    0.000          0.000           0.00          0.000     
standard cells                      57,525   848,332     100.0%  21.394         11.785          47.84         33.227    
macros                              14       1,305,623           11.992         0.023           16.88         12.032    
fill                                122,493  1,431,647           0.000          0.000           0.00          0.000     
==================================  =======  ==========  ======  =============  ==============  ============  ==========

The hold-repair cells by the ends they sit on:

=============================  =====
Chain from, to                 Cells
=============================  =====
register to SRAM DIN           3,332
register to scan data pin      620  
logic to SRAM DIN              178  
logic to output port           165  
register to SRAM ADDR          85   
register to logic              59   
logic to register data pin     52   
input port to logic            32   
register to register data pin  26   
logic to SRAM ADDR             16   
logic to scan data pin         4    
logic to logic                 2    
all                            4,571
=============================  =====

Hold-repair cells by master: sg13g2_buf_1 4,033, sg13g2_buf_2 395, sg13g2_buf_4 143


The hold-repair cells (one lane 2,367 in the layout, 2,213 of them added at
the clock tree stage of run r32; derivative 4,571) sit on these ends, for
these reasons:

- SRAM data and address pins (one lane 1,286, derivative 3,611). An SRAM
  input must hold 0.36 to 0.41 ns after the SRAM clock at the fast corner.
  Each SRAM clock leads its pin registers by about 0.9 ns at the slow
  corner, but the lead shrinks with the corner's delays to about 0.23 ns
  at the fast corner, and the flow gave the SRAM clock pins 0.05 ns of
  hold uncertainty over every other end. A register one micrometre from
  the pin (clock to output 0.15 ns) then missed by up to 0.09 ns, and the
  repair, with the kit's delay cells barred, padded each pin with chains
  of ``sg13g2_buf_1`` of about 0.03 ns each.
- Scan data pins (one lane 699, derivative 624). The chains are stitched
  by location in bands before the clock tree exists, so a hop often joins
  two leaves, or a gated and an ungated branch, whose arrivals differ by
  up to the tree's skew (0.174 ns at one lane in run r32). A shift path
  has no logic, so such a hop misses hold at the fast corner.
- Register and logic ends inside the core (one lane 376, derivative 139):
  paths between branches whose clocks differ, such as the regressor's
  feed into the lane's data word, and resets' synchronizer outputs.
- Output ports (derivative 165) and input ports (one lane 6, derivative
  32): the ports' minimum delays are zero, so an output must leave its
  register after the clock's latency and an input reach its first
  register after it.

The repair also padded ends that met the hold margin by a little, as
``repair_timing`` keeps slack in hand by default: the clock tree stage of
run r32 put 2,213 cells on 416 ends that missed the margin.

2 Targets
=========

Against run r33, on the same workload, mode and corner, each design's base
revision must reach at most half the hold-repair cells, at least 10% less
logic power and at least 3% less standard-cell area (``cell_area_um2``),
with every target of the requirements and the limits still met.

==============================  =================  =================
Target                          One lane           Derivative
==============================  =================  =================
Hold-repair cells, at most      1,183              2,285
Logic power, at most            18.280 mW          29.904 mW
Cell area, at most              600,475 um2        822,882 um2
==============================  =================  =================

3 Recovery, by cause
====================

Each change was judged at the clock tree stage first, on the placement of
run r32 (trials x1 to x7) or run r35 (x8 to x14), with the power estimated
on the placement's wires and run r33's workload activity. The table lists
the trials; the clock tree stage takes 90 s at one lane.

=====  ==============================================  ==========================================
Trial  Change at the clock tree stage (one lane)       Result
=====  ==============================================  ==========================================
x1     Delay cells allowed to hold repair              2,213 to 1,346 cells (980 still buf_1)
x2     Leaves of 8 sinks (x1 as well)                  1,098 to 810 tree buffers, clock 5.58 to
                                                       5.35 mW, 1,248 hold cells
x3     Hold ends before repair, by class               SRAM data pins 235 under the margin, 40
                                                       without the SRAM's extra 0.05 ns
x4     x1 and no extra SRAM margin                     1,105 cells on 217 ends
x6     x4 and only ends that miss the margin           252 cells (35 more in setup repair)
x5/x7  x4 or x6 with leaves of 8 and power recovery    setup to -0.004 ns, recovery not kept here
x8/x9  Power recovery at the tree stage (r35)          nothing at one lane; derivative 1,693 cells
                                                       smaller, setup at the 0.05 ns floor
x10    Setup repair spends slack on area (r35)         597,123 against 596,288 um2, setup +0.065
x11    Placement keeps none of its repair buffers      605,371 um2, setup +0.041
x12    Synthesis for area (r35 RTL)                    601,711 um2, setup +0.038
x13    Repair at normal effort                         600,452 um2, setup +0.334
x14    Power recovery on the routed database (r35)     603,430 to 595,575 um2, setup +0.669 to
                                                       +0.311 ns before routing again
=====  ==============================================  ==========================================

The changes kept, each at its cause:

- Hold repair (commit dd5f3e6). The repair may now take the kit's delay
  cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``), which every other step
  still keeps out, and pads only the ends that miss its margin
  (``-hold_missed_only``). The SRAM clock pins lost their extra 0.05 ns of
  hold uncertainty, since the routed repair rounds time them again on
  extracted wires, as sign-off does. The clock tree stage then added 208
  cells at one lane and 417 in the derivative (run r35), against 2,213 and
  4,321.
- Clock tree leaves (same commit). The tree took the tap channel's leaf
  size of 6 everywhere, kept so that the ECO could add two flops to any
  leaf there. Leaves now take 8 sinks, the library's fan-out limit, and the
  ECO stage hangs its flops on the nearest tap channel leaf that has room.
- SRAM read data registers (commit 57258ae, RTL). Sign-off's power table
  of run r33 named the read data registers of the tap and lane banks: they
  loaded the macro's output on every clock, at 3.6 to 4.4 uW a register,
  while the tap banks are enabled on 0.4 to 0.5% of the workload's clocks
  and the lane banks on 32 to 42% (sign-off's activity of the SRAMs'
  ``A_MEN``). Each bank now clocks its register through a gate that a
  read flag opens on the clock after a read, and scan shift always. The
  macro's output changes only on a read, so the register holds what it
  held before. The locked bench, coverage and mutants passed unchanged,
  as did the unit benches, and both ECO patches apply as they were. At one
  lane the registers' power fell from 10.837 to 9.373 mW (run r35). The
  burst buffers' read registers (0.21 mW) keep their ungated clock, as the
  locked capture unit bench builds the buffer without the gate's model.
- Antenna (commit 74b0802): section 5.
- Routed hold margin (commit 5b72fdb). The routed repair rounds time the
  extracted wires, which agree with sign-off within 5 ps, so they now
  repair hold to 0.02 ns. At 0.05 ns the derivative's single round had
  padded 884 ends after a worst of -0.010 ns (run r35), and its new wires
  broke the antenna rules on 19 nets; the antenna rounds now also run after
  the routed repair (run r36).
- Reset tree leaves in the derivative (commit 488da28). The reset tree's
  1,024 leaves drive eight reset pins each within a few rows; ``buf_2``
  does that within the slew limit, and the recovery had 2.5 ns to spare.
  The tree's area went from 21,521 to 15,947 um2 (run r37).
- Power recovery on the routed database (commits 5b72fdb and d45b4b0).
  After the detailed route and its antenna rounds, cells on paths with more
  than 0.30 ns of setup slack are made smaller, and the changed cells are
  placed and routed again before the timing repair rounds. At the clock
  tree stage the same recovery did nothing at one lane (x8) and left the
  derivative at the setup margin (x9); on the routed database it took
  7,855 um2 at one lane (x14).

Tried and not kept: inferred clock gating in synthesis, which found no
enable to gate under the flow's register policy (no gate for 0 bits,
``SEQ-011``, in every variant tried); the setup repair spending slack on
area (x10); placement without its repair buffers (x11); synthesis for area
(x12); the repair at normal effort (x13). Not tried, for lack of time in
this release: scan chains stitched again after the clock tree by leaf,
which would take the scan hops' remaining cells, and the hold-back
delaying only the branches that need it.

4 Results
=========

The base revisions of release 1.1 (run r33) and release 1.2 (run r39), by
the same measures. Power is sign-off's at the slow corner and ``make
power-report``'s at the fast one (whose slow-corner reading is 0.5% under
sign-off's on the new layouts); WNS is sign-off's.

=============================  ==========  ==========  ======  ===========  ===========  ======
Figure                         1 lane r33  1 lane r39  Change  2 lanes r33  2 lanes r39  Change
=============================  ==========  ==========  ======  ===========  ===========  ======
Total power, slow (mW)         27.610      25.314      -8.3%   45.259       42.029       -7.1% 
Macros (mW)                    7.299       7.298       -0.0%   12.032       12.031       -0.0% 
Logic, total less macros (mW)  20.311      18.015      -11.3%  33.227       29.998       -9.7% 
Clock network (mW)             5.264       4.635       -11.9%  7.754        6.610        -14.8%
Registers (mW)                 10.837      9.372       -13.5%  17.536       15.469       -11.8%
Combinational (mW)             4.210       4.008       -4.8%   7.936        7.919        -0.2% 
Internal (mW)                  21.063      18.945      -10.1%  33.386       30.250       -9.4% 
Switching (mW)                 6.497       6.322       -2.7%   11.808       11.720       -0.7% 
Leakage (mW)                   0.049       0.047       -4.1%   0.065        0.060        -7.7% 
Total power, fast (mW)         39.253      35.610      -9.3%   64.018       58.838       -8.1% 
Logic, fast (mW)               30.165      26.522      -12.1%  48.802       43.622       -10.6%
Standard-cell area (um2)       619,046     595,617     -3.8%   848,332      801,631      -5.5% 
Hold-repair cells              2,367       254         -89.3%  4,571        568          -87.6%
Setup WNS, slow (ns)           +0.437      +0.301      -0.136  +0.101       +0.063       -0.038
Hold WNS, fast (ns)            +0.085      +0.054      -0.031  +0.073       +0.028       -0.045
=============================  ==========  ==========  ======  ===========  ===========  ======

One lane misses none of its recovery targets. The derivative meets the
hold-repair and area targets and misses the power target by 0.094 mW: its
logic power fell 9.72%, to 29.998 mW against 29.904 mW. Its registers take
15.47 mW of the 30.0, and the layouts of runs r36 to r38, each of which
moved its placement and repair, gave 29.873, 30.144 and 29.998 mW
(sign-off's power check alone on each), so the spread between equally
good layouts is as large as the miss. The three changes that moved the
derivative's logic power (read gates with the hold and clock changes,
smaller reset leaves, routed recovery) are listed in section 3; the
burst buffers' read registers, which the locked capture bench keeps
ungated, would be the next 0.2 mW.

The worst setup slack of each path class, functional mode, slow corner
(path report), shows the slack given up:

=======================  ==========  ==========  ======  ===========  ===========  ======
Class (setup, slow, ns)  1 lane r33  1 lane r39  Change  2 lanes r33  2 lanes r39  Change
=======================  ==========  ==========  ======  ===========  ===========  ======
lane                     +0.553      +0.301      -0.252  +0.101       +0.063       -0.038
scalar multiplier        +0.437      +0.329      -0.108  +0.236       +0.302       +0.066
scalar unit              +0.590      +0.379      -0.211  +0.335       +0.332       -0.003
ports                    +0.571      +0.523      -0.048  +0.458       +0.452       -0.006
tap-bank control         +1.425      +1.250      -0.175  +1.480       +0.838       -0.642
SRAM read registers      +1.659      +1.817      +0.158  +1.634       +1.705       +0.071
regressor                +1.772      +1.656      -0.116  +1.784       +0.256       -1.528
capture and buffers      +1.791      +1.803      +0.012  +2.034       +1.988       -0.046
sequencer                +1.794      +2.118      +0.324  +1.603       +2.032       +0.429
fabric and registers     +2.098      +1.199      -0.899  +3.296       +3.396       +0.100
compounding              +2.882      +2.024      -0.858  +2.662       +3.059       +0.397
SRAM inputs              +5.456      +4.618      -0.838  +5.157       +3.260       -1.897
=======================  ==========  ==========  ======  ===========  ===========  ======


The recovery took slack where it was spare: at one lane the routed power
recovery makes cells smaller down to 0.30 ns, and the derivative's
regressor and tap-bank control classes, which had over a nanosecond, now
keep 0.26 and 0.84 ns. Hold keeps +0.054 ns at one lane and +0.028 ns in
the derivative at the fast corner, as the repair now pads only the ends
that miss. No uncertainty, derate, port budget or exception changed.

After recovery the cells by function are:

One lane, run r39:

==================================  =======  ==========  ======  =============  ==============  ============  ==========
Class                               Cells    Area (um2)  Share   Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)
==================================  =======  ==========  ======  =============  ==============  ============  ==========
synthesized logic                   23,166   218,147     36.6%   0.909          1.716           11.37         2.636     
scan flops                          4,654    295,598     49.6%   8.699          0.659           14.63         9.372     
clock gates                         30       925         0.2%    0.046          0.009           0.06          0.056     
clock tree buffers and inverters    965      13,539      2.3%    1.465          2.468           1.84          3.935     
SRAM clock chains                   55       1,134       0.2%    0.309          0.215           0.15          0.524     
hold-back delay cells               25       363         0.1%    0.083          0.038           0.04          0.121     
cells resized or rebuilt by repair  657      5,801       1.0%    0.020          0.103           0.37          0.123     
hold-repair cells                   254      2,076       0.3%    0.022          0.011           0.15          0.033     
placement and fan-out buffers       4,659    31,182      5.2%    0.111          1.028           2.36          1.141     
design-rule buffers                 306      2,328       0.4%    0.012          0.061           0.18          0.073     
port buffers                        237      1,785       0.3%    0.001          0.002           0.14          0.003     
reset tree buffers                  0        0           0.0%    0.000          0.000           0.00          0.000     
tie cells                           2,158    15,662      2.6%    0.000          0.000           0.03          0.000     
antenna diodes                      1,300    7,076       1.2%    0.000          0.000           0.00          0.000     
ECO cells                           0        0           0.0%    0.000          0.000           0.00          0.000     
standard cells                      38,466   595,617     100.0%  11.675         6.309           31.33         18.015    
macros                              10       1,103,666           7.270          0.013           15.57         7.298     
fill                                106,026  1,247,449           0.000          0.000           0.00          0.000     
==================================  =======  ==========  ======  =============  ==============  ============  ==========

The hold-repair cells by the ends they sit on:

=============================  =====
Chain from, to                 Cells
=============================  =====
register to scan data pin      116  
register to SRAM DIN           52   
register to register data pin  37   
logic to SRAM DIN              27   
logic to register data pin     12   
logic to SRAM ADDR             8    
register to logic              2    
all                            254  
=============================  =====

Hold-repair cells by master: sg13g2_buf_1 221, sg13g2_buf_2 2, sg13g2_buf_4 1, sg13g2_dlygate4sd1_1 27, sg13g2_dlygate4sd2_1 1, sg13g2_dlygate4sd3_1 2


Derivative, run r39:

==================================  =======  ==========  ======  =============  ==============  ============  ==========
Class                               Cells    Area (um2)  Share   Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)
==================================  =======  ==========  ======  =============  ==============  ============  ==========
synthesized logic                   30,885   289,847     36.2%   1.452          2.821           15.14         4.289     
scan flops                          5,962    378,849     47.3%   13.837         1.614           18.83         15.469    
clock gates                         35       1,080       0.1%    0.057          0.013           0.06          0.069     
clock tree buffers and inverters    1,201    16,190      2.0%    1.961          3.725           2.16          5.688     
SRAM clock chains                   68       1,395       0.2%    0.371          0.289           0.19          0.660     
hold-back delay cells               49       711         0.1%    0.133          0.059           0.08          0.192     
cells resized or rebuilt by repair  1,674    15,206      1.9%    0.095          0.409           0.96          0.504     
hold-repair cells                   568      5,064       0.6%    0.045          0.019           0.38          0.065     
placement and fan-out buffers       5,905    39,104      4.9%    0.266          2.533           2.93          2.802     
design-rule buffers                 649      4,806       0.6%    0.041          0.214           0.37          0.255     
port buffers                        237      1,740       0.2%    0.001          0.002           0.13          0.003     
reset tree buffers                  1,171    15,947      2.0%    0.000          0.000           1.45          0.002     
tie cells                           2,974    21,584      2.7%    0.000          0.000           0.04          0.000     
antenna diodes                      1,857    10,108      1.3%    0.000          0.000           0.01          0.000     
ECO cells                           0        0           0.0%    0.000          0.000           0.00          0.000     
standard cells                      53,235   801,631     100.0%  18.258         11.698          42.76         29.998    
macros                              14       1,305,623           11.992         0.022           16.88         12.031    
fill                                127,867  1,478,348           0.000          0.000           0.00          0.000     
==================================  =======  ==========  ======  =============  ==============  ============  ==========

The hold-repair cells by the ends they sit on:

=============================  =====
Chain from, to                 Cells
=============================  =====
register to SRAM DIN           377  
register to scan data pin      125  
register to register data pin  33   
logic to SRAM DIN              9    
logic to SRAM ADDR             9    
logic to register data pin     5    
logic to logic                 4    
register to logic              3    
logic to output port           2    
logic to scan data pin         1    
all                            568  
=============================  =====

Hold-repair cells by master: sg13g2_buf_1 434, sg13g2_buf_2 11, sg13g2_buf_4 3, sg13g2_dlygate4sd1_1 71, sg13g2_dlygate4sd2_1 33, sg13g2_dlygate4sd3_1 16


5 Antenna margin
================

The stricter antenna deck's worst metal ratio at one lane was 199.39
against 200 in release 1.1, on a gate that the lane 0 gain bank's read bit
26 reaches with a Metal3 run (Metal3 192.06 of it). The router's own check
and the kit's deck count that gate as protected by its driver, which the
net reaches only through Metal4, while the stricter deck counts no driver
that a higher metal joins. The flow's repair could therefore not see it:
the global route's repair keeps 10% in hand, but the detailed route's
rounds repaired only violations. The first antenna round after the
detailed route now also gives diodes to gates whose ratio comes within the
margin (one at one lane and one in the derivative, runs r38 and r39), and
the rounds run again after the routed repair.

On run r39's one-lane layout the worst ratio is 199.65, again a lane 0
gain bank read bit (bit 48, gate ``_45715_`` A2, Metal3 190.38), so the
round did not reach it: the router's check counts the gate as protected by
its driver, as the kit's deck does, and gave it no diode. The target of
190 is missed and stays open, with this one attempt; a fix needs the
flow's own count of such gates, which the router does not give. The
derivative's layout was not run through the stricter deck in this release,
as both of its runs were stopped for memory.

6 SRAM read registers of the derivative
=======================================

The derivative's SRAM read class fell from +1.718 ns (run r31, hold-back
0.20 ns) to +1.634 ns (run r33, hold-back 0.60 ns). Run r31's layout was
built again from commit ce575a2 for this trace, and reproduced its worst
slack (+0.120 ns, the core reset's input). All three worst reads are a burst
buffer's ``B_DOUT`` into its read register, slow corner, maximum RC. The
SRAM clock chain starts on the tap channel's trunk tap (run r31), on the
corridor's branch buffer (run r33) or on a third-level net below lane 1's
tap (run r39).

===========================================  ==========  ==========  ==========
Term (ns)                                    Run r31     Run r33     Run r39
===========================================  ==========  ==========  ==========
Worst read                                   buffer 1    buffer 0    buffer 0
Net the SRAM clock chain starts on           tap         branch      level 3
SRAM clock at ``B_CLK``                      1.431       1.994       2.063
Read register's clock                        2.138       2.504       2.699
Lead of the SRAM clock                       0.707       0.510       0.636
Clock reconvergence pessimism removed        0.041       0.155       0.119
Macro's clock to output                      6.926       6.925       6.944
Setup time of the register                   0.322       0.324       0.323
Slack                                        +1.718      +1.634      +1.705
===========================================  ==========  ==========  ==========

The cause is the way each SRAM clock chain is placed. The tree stage aims
the chain at the mean clock of the SRAM's pin registers, read and write
side together, less the 0.9 ns advance, and takes it from the latest tree
net that leaves that advance. The larger hold-back raised every register's
clock by 0.37 ns, so the aim rose by as much, and the chain moved from the
tap of the tap channel (five repeaters) to the corridor's branch buffer
(two), 0.56 ns later. The hold-back therefore gave the reads nothing: the
lead to the worst read register fell from 0.707 to 0.510 ns, as that
register lies early among the buffer's pin registers, and the longer
common clock path took back 0.114 ns of it as reconvergence pessimism. In
run r39 the chain comes from a third-level net of lane 1's tap, the lead
to the worst read register is 0.636 ns, and the class stands at
+1.705 ns. Widening the read margin would need the chain aimed at the read
registers alone; the class keeps 1.7 ns, so this is listed and not changed.

7 Worst setup path of the derivative
====================================

In run r33 the derivative's worst setup path ran from lane 1's
``operand_a_real[8]`` into ``product_real[34]`` at +0.101 ns, launched
0.29 ns later than it was captured within lane 1's gated branch. In run
r39 the worst path is again a lane 1 operand into a product register,
``operand_a_imag[0]`` into ``product_real[35]``, at +0.063 ns. Both
registers hang on lane 1's clock gate, behind its seven hold-back pads.
The tree below the pads reaches the operand register through seven levels
(3.289 ns at the slow corner) and the product register through six
(3.045 ns), so the path is still launched 0.244 ns late. The leaves of 8
took one level off parts of the lane's tree and 0.05 ns off this skew, but
the tree builder balances the lane's sinks as one group and does not see
that its operand registers feed its product registers; the reconvergence
pessimism removed is 0.204 ns. The derivative's worst setup slack was
+0.098 ns before the routed power recovery (run r37) and +0.063 ns after
it (run r38), as the recovery made cells smaller down to 0.30 ns of slack
and the repair that follows stops at 0.05 ns. Useful skew on this pair, a leaf of the
product registers held back by one buffer, is the next step if margin is
wanted there.

8 ECO revisions
===============

Each ECO revision was made again by the same stage on its recovered base.
Two fixes were needed (commits fb970f9 and d827ea8): the base's repair had
merged the gate driving the arbiter's ``init_busy`` input with an equal
gate, so the stage now finds such an input through the arbiter cells that
read it, and the clock tree now pairs inverters in the tap channel, so the
stage follows the clock through both. Figures of run r39 (sign-off's
counts, and the stage's own for the paths through the new cells):

=================================  ================  ================
Figure                             One lane          Derivative
=================================  ================  ================
Cells added / moved (sign-off)     46 / 0            46 / 0
Cells placed by the stage          59 (fill too)     64 (fill too)
Nets routed again (sign-off)       104               99
Setup / hold WNS                   +0.301 / +0.054   +0.063 / +0.028
New cells' paths, setup, slow      +1.126            +1.164
New cells' paths, hold, fast       +0.220            +0.197
Frozen checks                      pass              pass
=================================  ================  ================

The one-lane ECO's routed netlist was proved equal to the base's stitched
netlist with the ECO arbiter in 19 s of its 600 s budget. The next step of
that proof, run beside four sign-offs, gave no answer within 600 s
(exit 2), which counts as a failure and must run again on an idle
machine; the derivative's proofs and the arbiter proof were not run in
this release.

9 Continuous integration
========================

CI now runs what the requirements ask of it and the checks that need no
route: sign-off's lock, design, bench, coverage and mutant checks of both
designs, the bench on the once-surviving faults, the unit benches, the
model's tests, the turnaround bench, the derivative's generated sources and
four-state reset check, the flow through global placement of both designs
with its floorplan, constraint and layout checks, the equivalence proof of
that netlist (with its bad input at one lane), sign-off's early check of
both designs, and the ECO's unit benches and sign-off bench checks. The
routes, the ECO layouts and their proofs, the scan shift tests, the views
and the power checks run in ``make release``, which now also proves the
ECO's arbiter alone. On a clean clone of commit d827ea8 with an empty
home folder, CI passed 23 steps in 19 min 16 s, while a release attempt and
the record run shared the machine; its longest group (the ECO's unit
benches, 1,119 s) ran 2.9 times as long as in the CI of release 1.1. The
time with nothing else running was not measured.

10 Release run
==============

The release command did not run to its end on release 1.2. The first
attempt (commit 3834357) stopped at the one-lane ECO stage, which the two
fixes of section 8 then mended. The second (commit d827ea8) ran beside the
record run, and the machine ran out of memory during the derivative's
detailed route, whose process was killed. The third (commit 4153f91) was
stopped once its base sign-offs had ended ``SIGNOFF FAIL`` on the record
check alone (28 passed): the release bars compare with
``runs/signoff.csv``, which the record run had not yet written. The
record must come first, on an idle machine, and the release after it.

The third attempt's project checks found one miss: the derivative's global
route leaves 2 tracks over capacity on two gcell edges of the lane 0
channel, which the region check refuses (``groute: overflow of 2 tracks in
lane_0_channel``). Its detailed route is clean and sign-off's routing and
DRC checks pass. The miss came with this release's layouts; its cause was
not traced.

The record of the one-lane revisions (run r41) and the release runs (runs
r42 to r44) followed on an idle machine; they, the trials on the
derivative's lane 0 channel (run r40) and the mending of the ECO proofs
are in ``runs/r40_release12_close.rst``.
