Run o: the top on run n's cluster, through detailed routing
===========================================================

We resumed run n's release clone, whose cluster had signed off at
1c59138, with ``make -j2 signoff NUM_THREADS=8`` at 5f1a109 (later commits
were documents only). The cluster's sign-off ran again and ended
``SIGNOFF PASS cor_cluster: 27 passed``, ``record`` included, with the same
figures as run n.

The stale clock tree
--------------------

The top went straight to global routing. Its clock tree was the one built
at 19:10 on the first ECO's cluster views, although the second ECO had
rewritten the cluster's Liberty views and latency files at 21:07. The
top's clock-tree stage depended on the cluster's abstract alone, and the
abstract had not changed, so make kept the old tree. The tree's log showed
the old target::

    trunk: 0 hub and 2 root delay buffers, cluster pins at 229.4 ps, target 219.7 ps (top registers 503.6, cluster 283.9)

We stopped the run in global routing. Commit edd1831 makes the top's link
stage and clock tree depend on every file of the placed and final views
(abstract, Liberty per corner and the latency files), which are replaced
only when their content changes. The clock tree then ran again::

    trunk: 0 hub and 2 root delay buffers, cluster pins at 229.4 ps, target 221.7 ps (top registers 503.6, cluster 281.9)

With 2 ps less cluster latency the trunk took the same two root delay
buffers, and the stage's figures moved by a few cells.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - 78,993 cells, 86 clock gates, utilization 79.7%, setup +1.9 ps, hold +3.6 ps
   * - global route
     - 80,375 cells, setup +19.4 ps (SS), hold +3.6 ps (FF), no overflow, 854,922 um
   * - detailed route
     - 0 violations after 7 passes (31,583, 4,420, 3,529, 150, 4, 1, 0), 2 h 29 min of router time, peak 31.3 GB
   * - ECO, its repairs
     - on the route's extraction, setup -18.1 ps (119 endpoints, scheduler search) and hold -27.8 ps (250 endpoints); 115 cells resized and 283 hold buffers put in, after which the same extraction reads +10.2 and +5.0 ps
   * - ECO, routing
     - every signal net (81,405) routed again on its guides; 30,584 violations after the first pass (43 min, 31.4 GB), still running when this record was written

Global-route congestion (``global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              860249        269702           31.35%             0 /  0 /  0
    M3             1167528        460845           39.47%             0 /  0 /  0
    M4              894252        191376           21.40%             0 /  0 /  0
    M5              955801        184761           19.33%             0 /  0 /  0
    M6             1162369         98984            8.52%             0 /  0 /  0
    M7             1664452         32402            1.95%             0 /  0 /  0
    Total          6704651       1238070           18.47%             0 /  0 /  0

The worst setup paths at global route are in the scheduler's search and
pick, as in run j::

    slack    depth   startpoint                                                   endpoint
    20.0 28      u_scheduler/g_search[0].u_search/last_class[91]$_DFF_P_/QN   u_scheduler/u_pick/spare_key[24]$_DFFE_PP_/D
    20.4 20      u_scheduler/job_select[4]$_SDFF_PN0_/QN                      u_scheduler/g_search[1].u_search/stage_index[102]$_DFF_P_/D
    20.5 30      u_scheduler/g_search[1].u_search/stage_class[5]$_DFF_P_/QN   u_scheduler/u_pick/first_key[93]$_DFFE_PP_/D

The route stage's own report (setup +111.3 ps, hold -80.9 ps) times the
database without wires, as the runs table explains, and is not used.

The layout picture, ``runs/images/stibnite_cor_routed_o.png``, is drawn
from the routed database before the ECO and fill, so only placed cells
show and the channels between them are empty.

.. image:: images/stibnite_cor_routed_o.png

What was not run
----------------

The ECO was still routing when this record was written, so its database,
the trim, the patch, the retrim, the final stage, the GDS, the top's
sign-off, ``make checks``, the mutant traces, the scan flush and the
four-state run have not run on this layout. The top's figures in the README
therefore stay run j's. The stage databases up to the route stay in the
build folder, so the next build resumes at the ECO.

- Run j's top was built on run g's cluster, whose views put its registers
  352.1 ps after its pin at SS. Run n's cluster takes 281.9 ps, and the
  trunk's target follows it: the cluster pins arrive at 229.4 ps against a
  target of 221.7 ps, inside the trunk's 12 ps tolerance. Flat skew,
  insertion and the cluster budgets are still to be measured on it.
- The top's route took 2 h 29 min of router time, against 99 minutes alone
  on the machine in run f. Bench and mutant simulations on four threads
  shared the machine for most of it.
