..
   ----------------------------------------------------------------------------
   r07_spine.rst    A wider spine, tried
   ----------------------------------------------------------------------------

=========================================
Run r07: a 150 um spine
=========================================

In run r06 the spine between the two banks of each row took 1,203 of the
2,028 tracks of global-route overflow. This run kept the netlist and every
setting of r06 but the spine, which was widened from 110 um to 150 um. The
west banks move 40 um west, and the corridor beside the burst buffers
narrows from 146 um to 106 um.

1 Result
========

The figures of the two runs are listed below.

=================================  ===========  ===========
Figure                             r06 (110)    r07 (150)
=================================  ===========  ===========
Overflow, all regions (tracks)     2,028        489
Overflow in the spine (tracks)     1,203        255
Overflow, scalar strip (tracks)    257          51
Overflow, lane 0 channel (tracks)  308          27
Overflow, tap channel (tracks)     339          59
Setup WNS, func (ns)               0.148        0.607
Setup WNS, shift (ns)              3.336        3.322
Standard-cell area (um2)           767,023      773,776
Corridor density                   0.9%         1.0%
=================================  ===========  ===========

The corridor stays nearly empty at 106 um, and the layout check passes with
the wider spine.

2 Decision
==========

The 110 um spine is the specification's (section 8.2 of the specification,
and item DR-8 of the design review), so the flow keeps it. A spine of
150 um is proposed there, as the cheaper way to the routed design than
repair of the overflow. The setting is ``spine_width`` in the Floorplan
section of ``flow/settings.tcl``.

The placement with the wider spine is shown below, drawn as in run r06.

.. image:: r07_spine150.png
