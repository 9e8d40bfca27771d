=========================================
Run record: fifth routing pass of the top
=========================================

.. sectnum::

Result
======

The fifth pass took the top from its floorplan to detailed routing with
the north junction relieved and the router on its own iteration
schedule. The router's count fell from 34,682 after its first iteration
to 160 after its twenty-first (iteration 20), against 7,731 where the
fourth pass stopped it after four. Of those 160, 149 stood among the
hold buffers on the retire inputs at the die's south edge east of the
spine, and 5 at the north junction, where the fourth pass had 5,211.
The router was stopped by hand there, with the count still falling, so
the pass has no routed database and no ECO or sign-off run.

The pass ran the stage scripts by hand at 8 to 10 threads, in the order
and with the corners of the Makefile, on the final slice views of the
run record Make sign-off from a clean checkout. Floorplan, grid,
placement and scan came from commit 0c1eb0e, and the tree, global
routing and routing from commit c92b075, whose tree stage ran in a
second folder at 6 threads. A candidate of the later flow, with a
taller north band, the balanced scan chains and the port register
targets, was taken to global routing beside it (section Candidate
flow).

Cause
=====

The run record Density cap at the top's north junction traced the
fourth pass's violations to the north region's cells, packed to the one
global placement density of 0.70 around the spine's mouth. Measured on
the fourth pass's placement, the cells covered 67.2% of x = 95 to 140
um over the band's lowest 30 um, with a 5 um bin at 85%. The probe's
cap over the mouth cut that, but the tree stage
then stopped on leaf buffers legalized just outside their loads' fence,
and a fix for that left three free-tree port registers 38.5 ps from the
mean.

Changes
=======

The pass changed the flow as follows.

* Floorplan. The north band's rows are filled to 32% in place of 40%,
  which makes the band 46.27 um tall and the die 532.37 um (124,191 um²,
  within the outline goal of 128,000 um²). The register block's drained
  flag joins the north region. Its terms are the raster readys, the skid
  buffers and the input credits, all in the north band, and from the
  south band its path missed setup by 55.3 ps at sign-off.
* Placement. A partial blockage of 75% over the spine's mouth, half a
  spine to either side of it, stands during global placement and goes
  before legalization. Every north region cell keeps one free site on
  either side in each legalization of placement, scan, the tree and
  global routing, since the detailed placer holds padding only in its
  own session.
* Tree. Before each legalization, a clock buffer or inverter outside
  every fence whose loads all lie in one region joins that region. The
  port register balance now also takes the port registers on free leaf
  nets, grouped by leaf net, and the arrivals are brought up to date
  before the groups are formed. The port budgets are read again before
  hold repair and before the reports.
* Global routing. At the top, ``repair_design`` runs on the routes of a
  complete global routing, its buffers are legalized within 120 um into
  the spine's and channels' rows, and the top is routed again, twice.
  In the incremental session, its buffers over the slices had stopped
  legalization (DPL-0036).
* Routing. The top routes with the router's own iteration schedule.
* ECO. The top's ECO stage repairs setup and hold on the extracted wires
  and reroutes the changed nets, with at most 1% of the cells as hold
  buffers, in place of passing the routed top through.

Stages
======

The stages gave the figures of the next table. Junction cells are the
standard cells' share of x = 95 to 140 um over the north band's lowest
30 um after placement. Junction nets and routes are counted from the
global routing guides inside x = 95 to 140 um, y = 480 to 515 um, as in
the run record Density cap at the top's north junction.

=====================================  ==============  ==============
Figure                                 Fourth pass     Fifth pass
=====================================  ==============  ==============
Die                                    233.28 x        233.28 x
                                       523.34 um       532.37 um
North region fill                      40.0%           31.9%
Junction cells                         67.2%           49.6%
Fullest 5 um bin over the junction     85%             78%
Setup WNS at SS, placed                -54.3 ps        -40.1 ps
Hold buffers after the tree            4,579           4,951
Port registers from the mean, tree     19.7 ps         14.6 ps
Clock cells joined to a fence          none            1,565
Clock nets across areas                0               0
Global routing overflow                0               0
Nets with routes in the junction       6,995           5,000
Junction routes, M2                    17,449 um²      15,231 um²
Junction routes, M3                    18,042 um²      15,937 um²
Junction routes, M4                    12,307 um²      9,867 um²
Junction routes, M5                    9,401 um²       7,913 um²
Junction routes, M6 and M7             8,055 um²       4,136 um²
Slew and cap pins, global routes       not counted     352, then 131
                                                       and 39 after
                                                       two repairs
Setup and hold after global repair     met             met
=====================================  ==============  ==============

.. image:: img/hz_top_place_fifth.png
   :width: 300
   :alt: placed top of the fifth pass with the north region spread over the taller band

The picture shows the placed top of the fifth pass (the stage's own
picture, reports/place.png). The north region's cells fill its lower
rows and leave the spine's mouth at the cap's density.

With padding alone and no cap (the same floorplan, placed in a second
folder at 5 threads), the junction cells came to 61.5% with a bin at
84%, so the cap stays.

The tree stage's first run grouped no port register, since the arrivals
had not been brought up to date, and left the reset synchronizer's
first stage 31.7 ps after the mean, with the BIST result registers at
21.7 and 14.1 ps. With the groups formed, the balance moved the control
channel's and the open north area's leaf nets one level up and the
ports stood within 14.6 ps.

Routing
=======

The router's count after each iteration was as follows, beside the
fourth pass.

==========  ==============  ==============
Iteration   Fourth pass     Fifth pass
==========  ==============  ==============
0           42,823          34,682
1           17,319          9,194
2           15,388          8,300
3           7,731           2,114
4           stopped         1,216
5                           943
6                           769
7                           706
8                           693
9                           667
10                          515
11                          473
12                          391
13                          299
14                          294
15                          248
16                          241
17                          953
18                          293
19                          162
20                          160
==========  ==============  ==============

At 10 threads iterations 0 and 1 took 16 to 17 minutes each, the later
ones 3 to 21 minutes, and the 21 iterations 177 minutes in all.
Iteration 17 lifted the count to 953, and the next two brought it back
to 162. The route stage writes its database only when the router ends,
so stopping it left none.

The router's reports after iterations 10 and 20 place the violations as
in the next table. The south-east corner is x = 140 to 160 um, y = 0 to
20 um. In the fourth pass's routed top, x = 135 to 160 um and y = 0 to
12 um held 259 um² of cells on 288 um², among them 528 hold buffers,
mostly seven on each retire input of slices 3, 5 and 7.

=====================================  ==============  ==============
Area                                   Iteration 10    Iteration 20
=====================================  ==============  ==============
South-east corner                      321             149
North band, y above 480 um             168             5
Elsewhere                              26              6
All                                    515             160
=====================================  ==============  ==============

After iteration 20 the types were end-of-line keep-outs (73), shorts
(32), metal spacing (28), end-of-line spacing (15) and cut spacing
(11), on M4 (68), M2 (48), M3 (26), V3 (10), M6 (6) and M5 (1).

ECO and sign-off
================

Neither ran, since the router was stopped before it wrote a database.
The top's sign-off figures remain those of the fourth pass (run record
Make sign-off from a clean checkout).

Candidate flow
==============

The flow that lands with this record adds three changes, taken to
global routing on the candidate at 5 threads, with the floorplan and
placement of commit 18fc5f4 and the scan stitch, tree and global
routing of commit 845f06c, which holds the balanced scan chains of the
run record Balanced top scan chains.

* The north band's rows are filled to 31%, which makes the band 47.81 um
  tall and the die 533.90 um (124,548 um²). The die's north edge then
  lies past the ``VDD`` bump row at 525 um, which the band lacked, and
  the sign-off configuration gets that row's feed points.
* Input port registers aim 12 ps before the mean arrival and output port
  registers at it, each within 8 ps. The minimum input delay of zero
  counts from the register nearest the mean, which hold takes early
  against the port register taken late, so with the 5% derate, the hold
  time and the uncertainty the short paths from the pins fell short by
  tens of ps.
* The slices' registers aim at the mean, in place of 10 ps before it.

The tree stage counted its hold buffers by the endpoint that each chain
of them reaches, as in the next table. Chains that end at a port buffer
lie on raster and retire inputs between the pin and its buffer.

=====================================  ==============  ==============  ==============
Hold buffers by endpoint               Fourth pass     Fifth pass      Candidate
=====================================  ==============  ==============  ==============
Raster skid buffer slots               1,224           1,061           737
Before an input port buffer            2,155           2,165           2,249
Retire pipes, first stage              583             586             575
Spine output pipes, from the slices    479             876             123
Landing buffers                        61              158             181
Others                                 77              105             99
Total                                  4,579           4,951           3,964
=====================================  ==============  ==============  ==============

On the candidate the port registers stood within 24.6 ps of the mean
after the tree, the junction cells at 49.9% with a bin at 74%, and
global routing left no overflow, 4,921 nets through the junction, 362
slew and cap pins before its repairs and 35 after, and met setup and
hold after repair. The tree stage's setup WNS of -152.2 ps lay on a
retire input behind ten hold buffers, and global routing's repair met
it.

Open
====

* The candidate was not routed, so its effect on the router's count and
  on the hold buffers after routing is not measured.
* The top's ECO stage, which now repairs instead of passing the routed
  top through, has not run on a routed top.
* The south-east corner's violations call for fewer hold buffers on the
  retire inputs there, or room for them. Neither was tried.
* The retire inputs keep most of the input hold buffers, and the fast
  corner's arrivals at the retire port registers stayed 5 to 9 ps after
  the mean on average, since the balance aims at the slow corner only.
  One of them, ``retire2_tag[18]``, kept 158.4 ps of hold slack at FF
  after the tree behind its ten hold buffers (reference register 301.7
  ps early, port register 380.9 ps late), so hold repair gave such paths
  far more than they need. Why was not traced.
* The ``hclk`` registers spread over 134.4 ps on the candidate against
  37.6 ps in the fifth pass. The balanced chains' lockup latches and the
  ``hclk`` flops' new place in chain 7 were not traced as the cause.
