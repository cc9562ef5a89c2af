Runs
====

Every run that decided something is listed here, with a record beside it.
Figures come from the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty, read from the run's own reports. Before clock
tree synthesis the clocks are ideal. Stage logs and databases stay in the
build folder and are not committed.

===  ============================  ==================  ==========  ========  =========  =========  ===  ======  ===============================
run  record                        stage reached       WNS (ns)    TNS (ns)  hold (ns)  overflow   DRC  cells   standard-cell area (um2)
===  ============================  ==================  ==========  ========  =========  =========  ===  ======  ===============================
1    :doc:`01_outer_steps`         synthesis           met (est.)  0         n/a        n/a        n/a  40,852  638,107 (35,379 / 578,777 at 1)
2    :doc:`02_first_placement`     detailed placement  +1.272      0         -0.513     n/a        n/a  40,852  763,547 placed, 50.4%
3    :doc:`03_first_signoff`       sign-off PASS       +1.349      0         +0.072     12 edges   0    47,717  793,629 routed, 52.4%
                                   (first run failed)                        (fast)     over adj.
4    :doc:`04_drift_size`          global placement    +0.808      0         n/a        n/a        n/a  40,852  753,130 + 60,250 padding, 53.7%
5    :doc:`05_clean_signoff`       clean make signoff  +1.349      0         +0.072     as run 3   0    47,717  793,629 routed, 52.4%
6    :doc:`06_one_outer_step`      sign-off PASS       +0.717      0         +0.035     99 edges   0    42,064  730,475 routed, 50.8% placed
     (OUTER_STEPS = 1)                                                       (fast)     over adj.
7    :doc:`07_drift_revision`      crossings config    +1.133      0         +0.047     92 edges   0    47,045  795,496 routed, 55.6% placed
     (drift ECO)                                                             (fast)     over adj.
8    :doc:`08_release`             clean make signoff  +0.717      0         +0.035     as run 6   0    42,064  730,475 routed (base)
     (both revisions)              and release PASS    +1.133      0         +0.047     as run 7   0    47,045  795,496 routed (drift)
9    :doc:`09_port_registers`      sign-off PASS       +1.329      0         +0.045     199 edges  0    47,231  801,504 routed (drift)
     (drift port registers)                                                  (fast)     over adj.
10   :doc:`10_release_1_1`         clean make signoff  +0.717      0         +0.035     as run 6   0    42,064  730,475 routed (base)
     (both revisions)              and release PASS    +1.329      0         +0.045     as run 9   0    47,231  801,504 routed (drift)
11   :doc:`11_release_1_2`         sign-off and        +1.055      0         +0.049     125 edges  0    48,853  818,109 routed, 56.2% placed
     (drift solve)                 release PASS,                             (fast)     over adj.                (drift)
                                   clean make signoff
12   :doc:`12_solve_study`         model study only    n/a         n/a       n/a        n/a        n/a  n/a     n/a (no layout; run 11 stands)
     (candidate solves, seeds)
13   :doc:`13_first_frame_passes`  model study and     n/a         n/a       n/a        n/a        n/a  n/a     n/a (no layout; run 11 stands)
     (first frame at eight         bench runs
     passes)
14   :doc:`14_release_1_3`         sign-off and        +0.830      0         +0.050     597 edges  0    43,670  744,485 routed, 51.4% placed (base)
     (read registers, spare        release PASS,       +0.969      0         +0.058     46 edges   0    48,543  817,218 routed, 57.1% placed (drift)
     cells, relayout)              clean make signoff                        (fast)     over adj.
15   :doc:`15_release_1_4`         sign-off and        +1.189      0         +0.037     177 edges  0    41,136  727,896 routed, 50.7% placed (base)
     (area recovery at             release PASS,       +0.236      0         +0.039     718 edges  0    48,297  819,345 routed, 56.3% placed (drift)
     placement)                    clean make signoff                        (fast)     over adj.
16   :doc:`16_release_1_5`         sign-off and        +1.189      0         +0.037     n/a (ECO)  0    41,136  727,896 routed (metal revision,
     (metal-only ECO, metal        release PASS,                             (fast)                             the base's cells and places)
     revision)                     clean make signoff
17   :doc:`17_release_1_6`         sign-off and        +0.660      0         +0.049     116 edges  0    47,295  809,518 routed, 56.4% placed
     (drift revision relaid,       release PASS,                             (fast)     over adj.                (drift revision)
     HOLD_CORRECTION)              clean make signoff
18   :doc:`18_release_1_7`         sign-off and        +0.310 at   0         +0.050     88 edges   0    42,044  734,375 routed, 50.8% placed
     (135 MHz speed grade)         release PASS,       7.40 ns               (fast)     over adj.                (speed grade)
                                   clean make signoff
19   :doc:`19_release_1_8`         sign-off PASS       +0.736      0         +0.062     13 edges   0    47,442  811,028 routed (drift revision,
     (drift revision's hold        (--record); not                           (fast)     over adj.               hold bound)
     bound, in progress)           yet released
20   :doc:`20_documents`           model and RTL       n/a         n/a       n/a        n/a        n/a  n/a     n/a (no layout; documents only)
     (document corrections)        probes only
21   :doc:`21_apb_clock`           clock report on     n/a         n/a       n/a        n/a        n/a  n/a     n/a (no layout change; the four
     (apb_clk insertion and        the four routed                                                              final DEFs rebuilt unchanged)
     skew)                         databases
22   :doc:`22_documents`           model and RTL       n/a         n/a       n/a        n/a        n/a  n/a     n/a (no layout; documents only)
     (least START_SIGNAL, fade     probes only
     read, APB settle edge)
23   :doc:`23_sram_spacing`        sign-off PASS       +1.087      0         +0.052     208 edges  0    41,447  730,281 routed, 50.8% placed (base)
     (SRAM pairs 4.2 um apart,     (--record) on all   +0.952      0         +0.055     115 edges  0    47,445  813,684 routed, 56.4% placed (drift)
     all four relaid)              four; no release    +1.087      0         +0.052     n/a (ECO)  0    41,447  730,281 routed (metal revision)
                                                       +0.302 at   0         +0.048     32 edges   0    41,755  730,806 routed, 50.9% placed (grade)
                                                       7.40 ns               (fast)     over adj.
===  ============================  ==================  ==========  ========  =========  =========  ===  ======  ===============================
