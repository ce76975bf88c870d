Fourth release run (rel-4): soft blockages around the map memory
================================================================

``make signoff NUM_CORES=12`` was started at 11:28 in the clone of rel-3, pulled to 79c921e, on the
machine and build folder of rel-3-route-5. scripts/stage.py kept every stage of the partition
(rx_channel abstract 213e635be119) and ran the top from synthesis, since 79c921e changes the top's
settings file, which synthesis and the floorplan read. So the top's databases are what a clean clone
of 79c921e gives at 12 threads, and the partition's are those of rel-3 (the same stage keys).

- Synthesis, floorplan, placement and the tree: 11:28 to 11:41. The placement and tree reports are
  those of the scratch trial place-7c figure for figure (runs/alwar_rx/channels7.rst): setup met after
  the placement repair; after the tree +0.005 ns and hold +0.090 ns at slow, +0.948 and +0.094 ns at
  fast; top flops 3.982 to 4.544 ns; partition clock pins 2.331 to 2.335 ns.
- Route stage, global route step (18 min 02 s): 4,375,728 um after 23 extra rounds, no overflow; no
  setup violation; hold repair to -0.012 ns on one scan input (bank 3 ``entry_data[5]/SCD``) against
  its margin of 0.1 ns; 293 antenna diodes; 1,386 clock wires removed and 1,571 guides kept.
- Detailed route from 11:59 (``Took 1915 seconds``, 32 min): violations after each iteration 22,301,
  5,895, 5,578, 142, 13, 9, 9 and 0, clean after the eighth, with 3,693,387 um of wire, against 17
  iterations and 10,996 s on rel-3's placement at the same thread count (rel-3-route-5).
- Antenna hook: the non-default rule taken off 169 nets; first round 38 antenna violations and 80
  diodes, the detailed route after them clean after seven iterations (2,792, 249, 164, 47, 9, 9, 0);
  second round 3 violations and 7 diodes, its detailed route under way at 12:54.

The run was stopped there at about 13:00, inside the route stage, so the stage has no stamp
and its files are redone by the next run; the stages up to the tree keep their keys in this build
folder. The run has no final layout, closing round or sign-off.
