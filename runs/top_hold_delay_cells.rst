=====================================================
Run record: delay cells in the top's tree hold repair
=====================================================

.. sectnum::

Result
======

The probe let the tree stage's hold repair use the kit's delay cells,
which the flow's dont-use pattern for xp cells bars everywhere else.
The repair then placed 1,528 HB4xp67 cells in place of 3,964 BUFx2
buffers on the same 1,607 endpoints, 46% less hold cell width. It also
left setup at SS five times worse in total after the tree, and global
routing ended with 7.2 ps of hold missed at FF, where the flow as it
stands meets hold. The change is not adopted. The retire pins' row at
the south edge kept bins at 86% to 93%, so the delay cells alone do not
relieve the corner where the fifth pass's router stopped.

Setup
=====

The probe ran the tree stage of the candidate in the run record Fifth
routing pass of the top (its scan stage's database, flow of commit
845f06c) with one change. Around ``repair_timing -hold`` the stage
called ``unset_dont_use`` on the HB cells and ``set_dont_use`` after
it. The tree stage and global routing ran at 4 threads in a folder of
their own. The candidate ran both at 5 threads.

Figures
=======

The next table sets the probe beside the candidate. Bins are 5 um
squares of standard cell area, counted on the global routing database
over x = 135 to 150 um in the die's lowest 5 um, where the retire
inputs' pins stand. Junction cells are measured as in the run record
Density cap at the top's north junction, here on the global routing
database.

=====================================  ==============  ==============
Figure                                 Candidate       Delay cells
=====================================  ==============  ==============
Hold endpoints before repair           1,607           1,607
Hold cells                             3,964 BUFx2     1,528 HB4xp67
Hold cell width                        1,070 um        578 um
Setup WNS at SS after the tree         -152.2 ps       -164.1 ps
Setup TNS at SS after the tree         -721.6 ps       -3,565.9 ps
Slew and cap pins, global routes       362, 56, 35     363, 58, 33
Setup at SS after global repair        met             met
Hold at FF after global repair         met             -7.2 ps
Junction cells, fullest bin            50.9%, 85%      50.7%, 83%
Retire pin bins, x = 135 to 150 um     91%, 86%, 93%   88%, 86%, 93%
=====================================  ==============  ==============

The delay cells stand on short input paths whose setup slack at SS is
large, yet setup TNS grew, so some of them landed on paths shared with
setup-critical ones. The global stage's hold repair stops at 0.3% of
the cells, which left the last 7.2 ps.

Not checked
===========

The probe's tree was then taken through the global stage of commit
93223bd, which pads the south edge's hold buffers (run record Sixth
routing pass of the top). That stage stopped on its own check with
setup at -26.1 ps at SS after repair, against a limit of -20 ps, and
hold met at FF.

The probe was not routed, and its hold cells' slew and the paths that
lost setup were not read one by one. Its tree stage ran at another
thread count than the candidate's, so the two differ in more than the
one change.
