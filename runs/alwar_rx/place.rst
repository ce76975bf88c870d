alwar_rx first placement
========================

This run took the top through synthesis, the pad ring, memory and partition placement, the
power grid, scan replacement, chain stitching and global and detailed placement
(``make alwar_rx-place``), and timed it at the slow corner with 5% derates, 0.25 ns setup
uncertainty, ideal clocks and placement parasitics. The RTL is that of 22:15, with
QUEUE_DEPTH = 2. The partitions were read through timing views written from the partition's
placed database, one corner a session. Those views are pre-CTS, so every figure that involves
a partition pin is an estimate.

.. image:: place.png

The die is 4,368 x 2,730 um with a 3,648 x 2,003 um core. Standard cells take 0.66 mm2
(34.3% of the core less the macros, a little under half of what the middle band leaves free),
with 5,340 scan flops and 19 clock gates in eight chains, each a top segment ending in a lockup
latch ahead of its partition chain. The first synthesis of the top (QUEUE_DEPTH = 4) gave
40,213 cells, of which 8,367 were synthesis buffers and ties and 129 pads and macros, so 31,714
logic cells against the 17,000 that the plan estimated. At QUEUE_DEPTH = 2 and the RTL of this
run it is 31,628 of 39,982.

Getting there
-------------

The partition outline grew from 1,700 x 560 um to 1,760 x 680 um, and the die with it, since
the south band (two partitions, a channel and two strips) sets the width. The middle band
shrank to 569 um between the partitions. At a density of 0.55 the placer then spread cells into
the strips around the partitions, and the bank update add ran over a millimetre of wire. Soft
blockages now keep the strips and the channel between partitions clear. At 0.65 with
routability-driven placement the placer diverged (overflow stuck near 0.85, HPWL 1.3e8 um) and
was stopped. A density of 0.60 without the routability loop converged. The RTL changed
between these runs as well, so the table mixes both causes.

===========================  ===========  =========  ============  ==========================
Run                          Worst slack  TNS        Worst reg.    Worst register path
                             (ns)         (ns)       path (ns)
===========================  ===========  =========  ============  ==========================
stand-in views, old outline  -4.32        -33.4      -0.78         CORDIC step
grown outline, no keep-outs  -9.74        -1,341.7   -9.74         CORDIC step, cells in strips
soft keep-outs, 0.65         -6.97        -1,016.1   -6.97         CORDIC step, band overfull
0.65, routability on         diverged                              stopped
0.60, routability off        -4.32        -260.6     -1.59         rotation product
  after repair_timing        -4.08        -219.3     -0.43         correction add
RTL of 22:00, depth 2        -4.31        -280.2     -2.23         correction add
  after repair_timing        -4.09        -230.8     -1.17         correction add
RTL of 22:15, MISO 30 mA     -3.97        -287.3     -2.27         rotation product
  after repair_timing        -3.97        -237.1     -1.27         rotation product
===========================  ===========  =========  ============  ==========================

From the last run after the flow's post-placement ``repair_timing`` (which the later stages do
not take up yet)::

    slack    depth  ends   start -> end
    -3.969   2      14     adc_data3[*] -> u_chan3/adc_data[*]
    -1.271   50     16     u_gather.u_rotation.u_multiplier.product[*] -> u_gather.u_rotation.out_data[*]
    -0.742   43     1      u_gather.u_rotation.u_multiplier.product[*] -> u_gather.u_rotation.saturated
    -0.596   58     3      u_gather.u_rotation.first_q[*] -> u_gather.u_rotation.imag_result_q[*]
    -0.365   5      16     u_result_port.res_data[*] -> res_data[*]
    -0.237   2      1      spi_mosi -> u_spi_slave.u_pin_sync.stage1_q[*]

What is open
------------

The register paths over the -0.375 ns target are in the rotation: the product to the rounded,
saturated output (43 to 50 cells) and first_q to imag_result_q (58 cells), each in one cycle.
The correction add that led the previous run now meets after repair. The MISO pad is now the
30 mA one and meets its 5.5 ns budget. The SPI inputs miss their 1.2 ns bound by 0.24 ns with
the first stage fixed beside its pad, since the board driver, the input pad (0.80 ns falling)
and the scan flop's setup alone take 1.44 ns. The result port misses only because the forwarded
out_clk has no latency before the tree, and the lane inputs only against the pre-CTS partition
views. Both are judged again after clock tree synthesis.

Hold was not judged (ideal clocks), nor routing, the shift mode, or the scan_mode net's slew
(3.2 ns at the pad against 1.2 ns, because the flow holds scan_mode at 0 and leaves its net
unbuffered).

Second placement (top-place-2)
------------------------------

The RTL of commit 46d5ea4 registers the rounded sums of the correction and the rotation before their
saturation, drives spi_miso from a 30 mA pad and uses QUEUE_DEPTH 2. ``make alwar_rx-place`` with the
same partition views as before (written from the partition's placed database, one corner a session,
outside the repository) gave, after the post-placement repair::

    -3.969   2      14     adc_data3[*] -> u_chan3/adc_data[*]
    -0.348   5      16     u_result_port.res_data[*] -> res_data[*]
    -0.287   5      1      u_result_port.res_valid -> res_valid
    -0.044   37     1      u_correction.u_multiplier_second.low_q[*] -> ...product[*]

==========================  ===========  ===========
Figure                      top-place-1  top-place-2
==========================  ===========  ===========
Worst register path (ns)    -0.430       -0.044
spi_miso (ns)               -4.076       met
Worst slack (ns)            -4.08        -3.969
TNS (ns)                    -219.3       -220.0
Cell area (um2)             693,255      667,059
==========================  ===========  ===========

Every register path now meets the -0.375 ns target. The worst slack is still the lane data into the
partitions, which the pre-CTS partition view times against an ideal lane clock with no lane tree, and
the result pins, whose forwarded out_clk has no pad or divider delay before the tree. Both are judged
only once the partition's routed views and the top's clock tree exist, so the top's placed worst slack
stays open against the target.

Placement with the routed partition views (top-place-3)
-------------------------------------------------------

The partitions are now read through views written from the routed partition (the snapshot of its
first route, same ports and outline), one corner a session, with the partition's own SDC less
``set_driving_cell`` and its extracted parasitics (``make alwar_rx-snapshot-views``, then
``make alwar_rx-place RX_CHANNEL_VIEWS=build/alwar_rx/partition_views_route1``). The views carry
the partition's clock tree as latency: core_clk reaches its registers 1.88 to 2.66 ns after the pin
at the slow corner, and the lane clock 0.73 to 0.75 ns after it.

Two things made the earlier port figures wrong, and neither was in the RTL.

The lane data (-3.97 ns) were timed against a lane clock that was ideal at the top, so the clock
lost its input pad (0.36 ns rising at slow) while the data kept theirs (0.94 ns falling), and the
pre-tree view asked for the whole rise-only delay before an ideal capture clock. The lane clocks
have no tree at the top, only a pad and the wire to the partition pin, so they are now propagated
from the start. With the routed view the lane bits meet with 0.50 ns to spare::

    8.500    8.500 v input external delay
    0.938    9.685 v g_adc_pads[13].u_pad_adc_data0.u_pad/p2c (sg13g2_IOPadIn)
    0.083    9.768 v u_chan0/adc_data[13] (rx_channel)
    0.357   10.357   clock network delay (propagated)
    0.207   10.264   library setup time
    0.497   slack (MET)

The result pins (-0.35 ns) were timed against a forwarded clock with no latency at all. OpenSTA gives
a generated clock nothing while its master is ideal, even when the generated clock itself is
propagated. Until the tree is built the flow now gives out_clk the divider's clock-to-output and
its pad into 10 pF as source latency (5.1 ns, from the placed database), and drops it once the
tree exists. The result pins then meet with 3.3 ns to spare.

==============================  ===========  ============  =======================
Figure                          top-place-2  top-place-3   top-place-3, repaired
==============================  ===========  ============  =======================
Lane data into partitions (ns)  -3.969       +0.497        met
Result pins (ns)                -0.348       +3.305        met
Worst register path (ns)        -0.044       -2.102        -0.170
Worst slack (ns)                -3.969       -2.102        -0.170
TNS (ns)                        -220.0       -14.54        -0.196
Hold before the tree (ns)       0.000        -0.764        -0.009
Cell area (um2)                 667,059      665,720       674,028
==============================  ===========  ============  =======================

The worst register path is now the rotation's product sum (product to real_sum_q, 64 cells, most
of them a ripple carry), at -2.10 ns placed and -0.17 ns after the post-placement repair. Its
placement moved with the new partition pins, so it is not the figure of top-place-2 for the same
RTL. The repaired figure meets the -0.375 ns target.

Not checked here: shift mode, the fast corner beyond the flow's hold repair, and the paths inside
the partitions, which the views leave out.
