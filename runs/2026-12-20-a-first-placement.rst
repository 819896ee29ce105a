Run a: first synthesis and placement of both levels
====================================================

Commit a53e8ac, ``make place NUM_THREADS=4``, both levels from the whole RTL
through detailed placement with scan flops and clock gates in.

.. image:: images/stibnite_cor_placed_a.png
   :width: 45%

.. image:: images/cor_cluster_placed_a.png
   :width: 45%

Sizes and the number of engines
-------------------------------

The cluster synthesized to 32,274 cells with three engines (4,432 flops,
106 clock gates). An engine is 9,600 to 9,720 cells (correlator 2.9k, NCOs
and code window 2.7k to 2.8k, squarer 1.0k), the swap controller 2,164.
Four engines would come to about 41,900 cells, so three is nearer the
planned 23,000, and ``ENGINES`` stays 3. The planned cluster size is
corrected to 32,300 cells, still under the cluster's limit of 46,000.

The top synthesized to 80,439 cells (14,822 flops), against the
specification's 30,000 and the 45,000 that a synthesized netlist may hold.
The scheduler is 58,689 of them: 1,024 entries of five flops with their
update logic (36.5k) and four search units (7.7k each). The rest of the top
is 21,750 cells (result collector 9,392, sample buffer 3,658, code feeder
3,065, spine 3,014, ring node 2,568). The top's size is open.

::

    level stibnite_cor, stage synth
    cells 80439 (flops 14822, scan flops 0, clock gates 86, buffers 9970), taps 0, macros 13

Placement
---------

The cluster die is 127.0 x 108.0 um, from the synthesized cell area and the
four banks at 53%, with the banks in back-to-back pairs along the south edge
and the ports on the east edge near the north-east corner (doc/floorplan.rst).
It placed at 54.5% with +30.6 ps worst setup slack; the worst paths are the
return port outputs against their 300 ps budget, and the worst
register-to-register path has +171.8 ps::

    level cor_cluster, stage detail_place
    cells 31671 (flops 0, scan flops 4432, clock gates 106, buffers 1102), taps 1906, macros 4
    core 13213.9 um2, cells and macros 7208.0 um2, utilization 54.5%
    setup wns 30.6 ps, tns 0.0 ps
       30.6 4       ret_data[11]$_SDFF_PN0_/QN                                   ret_data[11]
      171.8 16      result_beat[2]$_DFF_P_/QN                                    ret_data[17]$_SDFF_PN0_/D

The top die is 330.0 x 345.6 um with the notch above y = 230.4 right of
x = 220.0. It placed at -5.4 ps, within the milestone's 50 ps, but at 81.7%
of the core with 29,921 buffers::

    level stibnite_cor, stage detail_place
    cells 100383 (flops 0, scan flops 14822, clock gates 86, buffers 29921), taps 7171, macros 13
    core 99936.0 um2, cells and macros 81678.8 um2, utilization 81.7%
    setup wns -5.4 ps, tns -22.6 ps
       -5.4 24      u_scheduler/u_post/pointer[6]$_SDFFE_PN0P_/QN                u_scheduler/g_search[1].u_search/last_index[36]$_DFF_P_/D
       -4.2 38      u_scheduler/list_select$_SDFFE_PN0P_/QN                      u_scheduler/table_full$_SDFF_PN0_/D

Scan chains: 20 of 221 to 222 flops in the cluster; 53 core chains of 265 to
266 and 3 ring chains of 245 to 246 at the top.

Diagnosis and what followed
---------------------------

- Two thirds of the top's buffers drive ``scan_en``: the flow's SDC bounded
  the test inputs to one core cycle, which took gain buffering across 15,000
  flops. They change only in scan test, where the shift clock leaves 6 ns, so
  the bound is now 5 ns and the top places with plain buffering.
- The failing paths start at the allocation pointer, which fans out to all
  four search units, and at the entry counter's select; both go to the
  scheduler's rework, which also takes on its size.
- Not run: clock trees, global routing (congestion is unchecked), hold,
  and any sign-off check beyond lock and design.
