Run 21: insertion and skew of apb_clk
=====================================

The clock report now measures both functional clocks. Beside ``core_clk``'s
flip-flops and SRAM clock pins it takes the registers that ``apb_clk``
reaches through the test clock multiplexer in the functional mode, and holds
each clock to the requirements' 2.7 ns of insertion and 0.6 ns of skew at
the slow, typical and fast corners, one row a clock and corner. Before, it
printed the APB registers as left out. No RTL, constraint, flow stage or
layout changed: the four final DEFs were rebuilt from the sources of commit
``a7c21a8`` and kept their MD5 sums (base ``8c5e89ea...``, metal revision
``000b9e88...``, drift revision ``d0df0938...`` of run 19, speed grade
``0c44bd1a...``), and every figure passed, so no configuration needed a
change.

Commands, from the project's root:

::

   make gds views drift-gds drift-views metal-synth metal-gds metal-views fast-gds fast-views
   make clock-report metal-clock-report drift-clock-report fast-clock-report
   make drift-clock-report-signoff fast-clock-report-signoff
   make test-checks

The drift revision's and the speed grade's sign-off forms read the
parasitics of ``signoff run ... --only timing``, each with its own
``--out``; their correlation tables (runs 18 and 19) came out unchanged.

Reports
-------

Excerpts of the reports, the clock tables only (the SRAM branch tables are
unchanged). Times in ns; insertion is the latest late arrival at any sink of
the clock, skew the span of its flip-flops' arrivals.

Base, behind the tree (estimated parasitics):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6236     1.771     1.913     1.789     0.051  0.357- 0.419  pass
   core_clk typ       6236     1.138     1.248     1.172     0.050  0.243- 0.282  pass
   core_clk fast      6236     0.787     0.881     0.822     0.052  0.168- 0.195  pass
   apb_clk  slow        60     0.898     0.948     0.900     0.005             -  pass
   apb_clk  typ         60     0.571     0.607     0.576     0.006             -  pass
   apb_clk  fast        60     0.380     0.408     0.386     0.008             -  pass

Base, routed (flow's parasitics):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6236     1.730     1.966     1.773     0.142  0.338- 0.411  pass
   core_clk typ       6236     1.115     1.252     1.141     0.078  0.228- 0.273  pass
   core_clk fast      6236     0.765     0.852     0.782     0.047  0.155- 0.185  pass
   apb_clk  slow        60     0.913     0.971     0.915     0.012             -  pass
   apb_clk  typ         60     0.582     0.616     0.583     0.005             -  pass
   apb_clk  fast        60     0.388     0.409     0.389     0.002             -  pass

Metal revision, routed (flow's parasitics):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6237     1.730     1.966     1.773     0.142  0.338- 0.411  pass
   core_clk typ       6237     1.115     1.252     1.141     0.078  0.228- 0.273  pass
   core_clk fast      6237     0.765     0.852     0.782     0.047  0.155- 0.185  pass
   apb_clk  slow        60     0.913     0.971     0.915     0.012             -  pass
   apb_clk  typ         60     0.582     0.616     0.583     0.005             -  pass
   apb_clk  fast        60     0.388     0.409     0.389     0.002             -  pass

Drift revision, routed (flow's parasitics):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6708     1.899     2.272     2.013     0.265  0.138- 0.311  pass
   core_clk typ       6708     1.184     1.417     1.272     0.165  0.106- 0.209  pass
   core_clk fast      6708     0.797     0.950     0.858     0.108  0.076- 0.140  pass
   apb_clk  slow        65     0.777     0.912     0.852     0.091             -  pass
   apb_clk  typ         65     0.489     0.581     0.543     0.065             -  pass
   apb_clk  fast        65     0.330     0.388     0.363     0.039             -  pass

Drift revision, routed (sign-off's extraction):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6708     1.846     2.197     1.947     0.246  0.138- 0.295  pass
   core_clk typ       6708     1.158     1.380     1.242     0.156  0.109- 0.201  pass
   core_clk fast      6708     0.786     0.934     0.849     0.104  0.074- 0.138  pass
   apb_clk  slow        65     0.772     0.902     0.843     0.086             -  pass
   apb_clk  typ         65     0.486     0.575     0.538     0.062             -  pass
   apb_clk  fast        65     0.329     0.384     0.360     0.037             -  pass

Speed grade, routed (flow's scaled parasitics):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6237     1.991     2.272     2.087     0.173  0.235- 0.360  pass
   core_clk typ       6237     1.229     1.416     1.308     0.120  0.157- 0.240  pass
   core_clk fast      6237     0.809     0.945     0.871     0.091  0.106- 0.161  pass
   apb_clk  slow        60     0.797     0.913     0.849     0.073             -  pass
   apb_clk  typ         60     0.495     0.580     0.538     0.057             -  pass
   apb_clk  fast        60     0.330     0.386     0.358     0.038             -  pass

Speed grade, routed (sign-off's extraction):

::

   clock    corner   sinks     first    latest      mean      skew     SRAM lead  result
   core_clk slow      6237     1.931     2.185     2.014     0.151  0.222- 0.339  pass
   core_clk typ       6237     1.196     1.372     1.272     0.111  0.151- 0.231  pass
   core_clk fast      6237     0.796     0.931     0.858     0.091  0.103- 0.158  pass
   apb_clk  slow        60     0.786     0.902     0.840     0.073             -  pass
   apb_clk  typ         60     0.489     0.574     0.533     0.057             -  pass
   apb_clk  fast        60     0.326     0.383     0.355     0.038             -  pass

The APB registers number 60 in the base, the metal revision and the speed
grade, and 65 in the drift revision. In each configuration ``apb_clk``'s
insertion is 1.0 to 1.4 ns below ``core_clk``'s and its skew within 0.1 ns,
so neither limit binds.

Bad input
---------

``make test-checks`` gains ``late_apb_leaf``
(``tests/cases/layout/late_apb_leaf.tcl``): four delay cells put in front of
the clock pin of the acknowledge synchronizer's second stage, an ``apb_clk``
register, in the base's database behind the tree. The report refuses it:

::

   late_apb_leaf: refused, apb_clk  slow        60     0.897     3.292     0.937     2.238             -  FAIL skew 2.238 ns over 0.6, FAIL insertion 3.292 ns over 2.7

``late_clock_leaf``, the same on a ``core_clk`` flip-flop, is still refused.

Not done
--------

- The drift revision of release 1.6 (run 17, final DEF ``ca1c2f6c...``),
  whose ``core_clk`` figures the README's targets table still gives, was not
  measured: the tree builds run 19's layout, and the ``apb_clk`` figures of
  the drift revision are that layout's.
- ``make signoff`` was not run again; no sign-off input changed.
