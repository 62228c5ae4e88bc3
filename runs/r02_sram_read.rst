..
   ----------------------------------------------------------------------------
   r02_sram_read.rst    SRAM read path on stand-in units
   ----------------------------------------------------------------------------

=========================================
Run r02: SRAM read path
=========================================

After run r01 the worst paths ran from a tap bank's clock to the register
that takes its read data. The read takes 6.8 ns of the 8.474 ns period at
the slow corner, which leaves under 0.8 ns for the wire.

::

  u_tapstore.g_bank[1].u_tap_bank.u_sram/A_DOUT[25] (RM_IHPSG13_1P_512x64_c2_bm_bist)    6.816
  rebuffer967/X (sg13g2_buf_1)                                  0.191 pF   0.916    7.732
  u_tapstore.g_bank[1].u_tap_bank.read_data[25]/D                          -0.347 (VIOLATED)

1 Cause
=======

The platform's Liberty of the single-port SRAMs gives A_DOUT a limit of
``max_capacitance : "6.4e-14"``, in pF, where the kit's own copy has 0.064.
No cell meets the first, so repair put a buffer on every read bit, and the
placer drew the read register away towards its readers.

2 Fix
=====

The flow takes all SRAM views from the kit's folder, whose only difference
is that limit. Before global placement every register that takes a macro's
read data is set at its pin, in two staggered rows in front of the pin
edge, and held there while the placer runs.

=====================  ===============  ===============
Figure                 Before           After
=====================  ===============  ===============
Setup WNS (func)       -0.347 ns        0.066 ns
Worst read path slack  -0.347 ns        0.066 ns
=====================  ===============  ===============

The setting of the read registers measured the pin edge in database units
as if they were microns, so in this run every read register was set beside
the west end of its macro. The gain above comes from the kit's views alone.
The fault was found and mended in run r04.

3 Open
======

Sign-off takes the platform's Liberty for these macros, so its electrical
check will still see the 6.4e-14 pF limit on every A_DOUT pin. Those pins
need an entry under ``[[timing.macro_pin]]``, or the kit's views under
``[[macro]]``, in the sign-off configuration.
