Third clock tree: trees built below the own trunk
=================================================

flow/cts.tcl of commit 2a2b8ce, run on the placement of runs/02 (the
3_place.odb of commit 90cf7c3) at 4 threads. Its database is the 4_cts.odb
from which the routed layout of runs/08 starts.

The second tree (runs/06_tree_second.rst) lost about 40 ps at each root.
The builder treats clock gates like macros, so on a net that holds both it
adds a buffer that splits the net, starts each part with a root buffer of
its own beside the trunk's root, and pads the faster part with delay
buffers until it matches the slower. In pclk that padding was two
BUFx16f (38 ps) on the register tree, and in cclk the two extra root
stages cost 40 ps on the register tree.

Changes, each with its reason:

- The builder is given the nets of the trunk and of every storage clock
  gate (``-clk_nets``). It then leaves the trunk alone and inserts no delay
  buffers, and the split buffer and the builder's root buffer beside the
  trunk's root are removed and their loads moved to the root.
- Without the builder's balancing the pclk register tree arrived 50 ps
  ahead of the gated registers (skew 97.5 ps). Buffer stages are inserted
  between the root and the register tree, one at a time, until the
  domain's skew is under 60 ps. pclk took two, cclk none.
- Clock gates are grouped eight at a time within 20 um instead of the
  builder's four within 67 um.
- The controller flops, which run on the ungated PLL clock, no longer get
  the builder's delay chain, because the port nets are not built. A chain
  of BUFx4 beside the controller brings them to the mean register arrival
  at SS (13 links on cclk, 14 on pclk).

The builder moved the pclk root buffer from the mean pclk register height
(111.1 um) to (70.3, 92.9) um, below the north band, which the plan names
for it. The trunk is shorter for it, and the deviation is left as built.

.. list-table::
   :header-rows: 1

   * - Figure (SS, late derate, estimated wires)
     - Second tree
     - Third tree
     - Limit
   * - cclk insertion
     - 366.0 ps
     - 338.5 ps
     - 350 ps
   * - pclk insertion
     - 353.9 ps
     - 334.3 ps
     - 350 ps
   * - cclk / pclk skew
     - 47.9 / 30.7 ps
     - 48.3 / 59.8 ps
     - 80 ps
   * - Register files (cclk)
     - 327.2 to 333.6 ps
     - 286.8 to 293.2 ps
     -
   * - Tree cells (all SLVT)
     - 1,481
     - 1,438
     -
   * - Setup WNS after the tree
     - -1.65 ps
     - +0.07 ps
     -
   * - Hold WNS after the tree, hold buffers
     - +1.68 ps, 3,739
     - +2.18 ps, 3,202
     -

Per segment of the latest path, in ps, against the budget of 15.75, 57.75,
105 and 171 after the derate:

.. list-table::
   :header-rows: 1

   * - Domain
     - Pin to controller
     - Controller
     - Trunk
     - Tree
   * - cclk (gated fire queue word)
     - 6.0
     - 56.1
     - 103.0
     - 173.4
   * - pclk (gated ingress word)
     - 5.8
     - 54.2
     - 99.7
     - 172.8

The latest pclk sinks are now the controller flops (334.3 ps), where the
last link of their chain overshoots the mean by 8 ps. The gated branches
still carry two BUFx16f levels below each gate and, in cclk, one gate leaf
with a 53 um wire. These are the next places to gain if routing costs the
margin of 11.5 ps (cclk) and 15.7 ps (pclk). Insertion on the routed
layout, with extracted wires, is in runs/08.
