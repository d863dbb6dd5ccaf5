Closure and release 1.0
=======================

The release run of 8614d3e passed the sign-off command, but two own checks failed on it (supply EM and
trunk width) and the clock margins were thin. Three changes went into the flow, each with a record of its
own, and the hand-off views were added:

* Rails keep no stack to a spine within 320 um of its fed end (``runs/supply_em.rst``).
* The last ECO round routes narrow clock trunks again until each keeps its width (``runs/trunk_width.rst``).
* The tree stage balances the clk branches and delays ``axil_aclk`` to meet clk at the crossing registers,
  and the clock report judges that skew (``runs/clock_balance.rst``).
* ``make views`` writes the GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of the signed
  database, and checks that they read back and agree with it.

Runs
----

w1 (commit 6bdf082) took the grid change alone through the flow, with sign-off's ``power``, ``ir`` and
``slack`` checks. The release run of 970b22b was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout with every change. Once it had passed with every own check, the pending list was emptied and its
figures committed to ``runs/signoff.csv``, and the release run of cf40328 was ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout, which compares its figures with that record. A first try
with ``--record --release`` at adda95f stopped after the flow, when the sign-off command refused to record
in a release run. The flow repeats exactly at its fixed thread count, and the two release runs gave the
same figures.

================================  ===============  ===============  ===============
figure                            8614d3e          w1               970b22b
================================  ===============  ===============  ===============
sign-off verdict                  PASS, 29         (3 checks)       PASS, 29
setup, hold (ns)                  +0.098, +0.091   +0.086, +0.109   +0.144, +0.088
IR VDD, VSS at 1 x                0.73%, 0.94%     0.79%, 0.95%     0.80%, 0.95%
power (mW)                        232.7            233.6            233.9
supply EM items over the limit    66               25               0
clock trunks narrow               5 of 835         not checked      0 of 724
clk skew (ns)                     0.567            not checked      0.220
clk/axil_aclk skew (ns)           1.769            not checked      0.164
hold cells on the crossings       329              not checked      93
global route after the tree       1,535            1,890            1,791
placed cells without fill         139,709          not counted      139,855
================================  ===============  ===============  ===============

The own checks on the routed database of 970b22b, as ``make signoff`` printed them:

::

   SCAN SHIFT PASS: 16 chains, 3094 shift cycles
   RESET XPROP PASS: 14 control outputs known for 300 cycles after reset
   RESET SOURCES PASS: 0 registers of clk axil_aclk reset asynchronously, 0 undecided
   CLOCK REPORT PASS
   TRUNK CHECK PASS: 724 trunk nets
   SUPPLY EM PASS: 0 items over the limit (0 balanced, 0 unbalanced)
   IR REPORT PASS: every rail within 2%
   VIEWS CHECK PASS

The utilization check of the grid stage read 65.78% entering placement (limits 65 to 68%).

Unchecked or open
-----------------

The kit's extra DRC rules and density checks were not run. The mutation check's draw on 970b22b left
survivors 7, 14, 90, 95 and 110 (100 was set aside in this draw). 110 was new, and its unit test was
written after the run (commit 2850305), as were the updated documents.
