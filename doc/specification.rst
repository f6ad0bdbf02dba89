=======================
Niwot-TOC specification
=======================

Design
======

Niwot-TOC is the triggered-operation coordinator of a four-port HPC NIC.
The transport engine of each port reports completions as records, and each
record counts against one of 512 counting events. An operation armed on an
event fires when the success count of the event reaches the armed threshold.
The firing goes to the ports in the mask registered by the arms, and all
ports receive the firings in one global order, marked by a 16-bit sequence
number.

The block is one flat level in ASAP7 with eight ``fakeregfile_128x64``
register files. Its trial synthesis has 48,985 cells, which predicts about
55,000 placed cells (section Size). The core runs on cclk at 1.0625 GHz
(941.18 ps). The port interfaces run on pclk at 781.25 MHz (1280 ps), the
transport clock of the ports, which is asynchronous to cclk. Both clocks
enter at the southwest corner and pass through an on-chip clock controller
that also serves scan shift on scan_clk (100 MHz) and at-speed capture.

A record takes the following path:

#. It crosses from pclk into cclk through the asynchronous FIFO of its port
   (16 entries of 64 bits) and waits in the staging buffer of its bank.
#. The increment crossbar issues one operation per bank and cycle. It sums
   increments from several ports to one counter into a single update.
#. The counter bank reads, modifies and writes the count word and the arm
   word of the counter, with forwarding so that one counter takes an update
   in each cycle.
#. A crossing of the threshold goes to the firing sequencer, which orders the
   crossings of a cycle by bank index, stamps each with the next sequence
   number and broadcasts one firing per cycle.
#. The firing queue of each port crosses the firing back into pclk and
   presents it on a valid/ready interface.

.. list-table:: Units
   :header-rows: 1
   :widths: 26 30 44

   * - Unit
     - Module (instances)
     - Function
   * - Ingress x4
     - ``toc_ingress`` (``u_ingress0`` to ``u_ingress3``), ``toc_async_fifo``
     - Pin registers, credits, ingress FIFO, four two-entry staging buffers
   * - Configuration
     - ``toc_config`` (``u_config``)
     - Block registers, register read, write and read and clear
   * - Increment crossbar
     - ``toc_crossbar`` (``u_crossbar``)
     - Bank arbitration, same-counter merge, RAM read address
   * - Counter bank x4
     - ``toc_bank`` (``u_bank0`` to ``u_bank3``), ``toc_regfile``
       (``u_count_ram``, ``u_arm_ram``)
     - Read-modify-write with forwarding, threshold compare, RAM clear
   * - Firing sequencer
     - ``toc_sequencer`` (``u_sequencer``)
     - 16-group collector, ordering, sequence number, broadcast
   * - Firing queue x4
     - ``toc_fire_queue`` (``u_fire_queue0`` to ``u_fire_queue3``),
       ``toc_async_fifo``
     - ``FIRE_QUEUE_DEPTH`` entries of 32 bits, egress register
   * - Clock controllers
     - ``toc_occ`` (``u_cclk_occ``, ``u_pclk_occ``)
     - PLL clock gate, scan clock mux, capture pulse pair
   * - Reset synchronizers
     - ``toc_reset_sync`` (``u_cclk_rst_sync``, ``u_pclk_rst_sync``, and
       ``u_core_rst_sync`` in each ingress, merged by synthesis into
       ``u_ingress3.u_core_rst_sync``)
     - Asynchronous assertion, synchronous release

The top module is ``niwot_toc`` with the parameter ``FIRE_QUEUE_DEPTH``
(16 by default, any even value from 16 to 48). Register files, clock gates,
clock muxes and synchronizers are reached only through the wrappers
``toc_regfile``, ``toc_clock_gate``, ``toc_clock_mux``, ``toc_sync`` and
``toc_reset_sync``. The ports, records and registers seen from outside are
defined in the Niwot-TOC interface.

Function
========

Counting events
---------------

A counter ID of 9 bits selects one of 512 events. Bits ``ID[1:0]`` select
the bank and bits ``ID[8:2]`` the row. Consecutive events therefore fall in
different banks. Each event has a count word and an arm word, stored at the
same row of the two RAMs of its bank.

.. table:: Storage words

   ===============  =======  ======================
   RAM              Bits     Field
   ===============  =======  ======================
   ``u_count_ram``  [63:16]  Success count, 48 bits
   ``u_count_ram``  [15:0]   Failure count, 16 bits
   ``u_arm_ram``    [47:0]   Threshold
   ``u_arm_ram``    [51:48]  Port mask
   ``u_arm_ram``    [52]     Armed
   ``u_arm_ram``    [63:53]  Zero
   ===============  =======  ======================

Port records
------------

An ingress record of 64 bits carries an opcode in [63:61], the counter ID in
[60:52], a port mask or configuration sub-opcode in [51:48] and a 48-bit
operand. A firing record of 32 bits carries the counter ID in [24:16] and the
sequence number in [15:0]. On port 0 a register response with bit 31 set
shares the firing stream. The field tables and encodings are given in the
Niwot-TOC interface, section Records.

Operations
----------

A success increment adds to the 48-bit success count of its event, and the
event fires when the count crosses an armed threshold. A failure increment
adds to the 16-bit failure count, which saturates, and never fires. An arm
sets the threshold, adds its port mask and fires at once when the count
already meets the threshold. A firing clears the armed bit and the mask, so
an armed event fires once and each port in its mask receives one firing.
Configuration records on port 0 write or disarm a counter and read or write
the block registers. Each firing takes the next 16-bit sequence number.

A counter write that sets an armed event at or above its threshold fires at
once, in the same way as an arm. Every armed count therefore stays below its
threshold. This keeps the merge exact when a merged increment wraps the count
past 2^48. For example, with a threshold of 2^46 and a count written to
3 x 2^46 while armed, two increments of 2^46 applied in order fire on the
second one, after the wrap, while the merged sum of 2^47 would not fire
without this rule.

The exact rules are given in the Niwot-TOC interface, section Operations,
and the outcomes where requests meet in its section Order. The design keeps
two properties on which those rules rest. Records of one port to one counter
take effect in the order sent, while order between counters and between
ports is free. Increments merged in one cycle give the same result as the
same records applied one after another.

Ingress and crossbar
====================

Ingress
-------

Each port has its pin registers, its credit logic and a 16 x 64 asynchronous
FIFO. The cclk side pops one record per cycle from the FIFO into the staging
buffer of the bank of the record. Each port has four staging buffers of two
entries, one per bank, and a record is popped only when the buffer of its
bank holds fewer than two records. The count of the buffer is registered, so
no path runs from the bank arbitration back to the FIFO pop. Staging removes
head-of-line blocking between banks until the buffer of one bank is full. A
record at the FIFO head for that bank then holds up the records behind it.
Order is kept per bank, and therefore per counter.

Idle records are discarded at the pop. Records with a reserved opcode or
sub-opcode, and configuration records on ports 1 to 3, are dropped and
counted. Block-level configuration records (register read, register write
and, from release 1.2, register read and clear) wait at the FIFO head of port
0 until its four staging buffers are empty, and then go to ``toc_config``.

``toc_config`` registers the request as a valid bit, a read flag, a write
flag, the address and the data. A register read sets the read flag and a
register write the write flag. A read and clear sets both, the code that
neither a read nor a write uses, so release 1.2 adds no register. Its
response is formed as for a read. In the request's cycle the drop count
that it names is loaded with the count of its drop events of that cycle, in
place of the sum with them.

The credit rule of the ports is given in the Niwot-TOC interface, section
Credits. The pclk side keeps it with a count of the credits that the sender
holds, which only ``pclk_rst_n`` clears. The count takes a credit at the pclk
edge that ends its pulse on ``pN_rx_credit``, so a transfer is judged only
against the credits whose pulses have reached the pins by its cycle. A
credit is returned while the FIFO write side is running, the pclk copy of
the core reset is released, and the held credits, the pulse on the pins and
the FIFO occupancy seen by the write side are below 16 together. The held
credits and the FIFO occupancy therefore never exceed 16. The same rule
returns 16 credits after ``pclk_rst_n`` and 16 minus the held credits after
``cclk_rst_n`` alone.

Crossbar
--------

For each bank and cycle the crossbar looks at the four staging heads of that
bank. It chooses a leader by rotating priority among the ports. When the
leader is an increment, each other head with the same counter ID whose
opcode is an increment is merged with it, success and failure together. An
arm, a counter write or a disarm is issued alone. Six 7-bit row compares per
bank find the matching heads. The crossbar issues only while ``issue_ok`` from
the sequencer is high.

The merged success sum of up to four 48-bit operands is carried on 50 bits.
The failure operands are clamped and summed on 18 bits. These widths keep
every carry. A merged update and the same records one cycle apart give the
same count and the same crossing.

Bank pipeline
=============

Stages
------

Each bank accepts one operation per cycle. There is no global stall. Cycle 0
is the cycle in which the record enters its staging buffer.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - head
     - Record popped from the FIFO head into the staging buffer of its bank
   * - 1
     - X1
     - Bank arbitration, six row compares, rotating priority, staging pops,
       selected records registered
   * - 2
     - X2
     - Merge sums registered (50-bit success, 18-bit failure), RAM read
       address driven from the X1 register
   * - 3
     - B0
     - RAM read address sampled at the edge that starts B0, read data out
   * - 4
     - B1
     - RAM read data registered, row compares for forwarding
   * - 5
     - B2
     - Forward select and add, result looped back to a same-row successor
   * - 6
     - B3
     - Threshold compare and crossing, write data at the RAM pins, write
       sampled at the edge that ends B3
   * - 7
     - S0
     - Crossing group (up to four crossings with their bank index) into the
       collector
   * - 8
     - S1
     - Serialization in bank order, sequence number stamped
   * - 9
     - S2
     - Broadcast register beside each firing queue
   * - 10
     - Q
     - Firing queue entry written

The X2 registers are placed beside the banks and the S2 registers beside the
firing queues. Each long wire of the data flow thus has a cycle of its own.

Forwarding
----------

A read sampled at the edge that starts B0 does not see a write sampled at
that edge or later. A predecessor at a distance of d cycles has its write
sampled at the edge that ends its B3, which is 4 - d cycles after the read of
the successor. The four predecessors at distances 1 to 4 are therefore missing
from the RAM data. When the successor makes its forward select in B2, these
four are in B3 and in three write-history registers H1, H2 and H3 behind B3.

.. table:: Source of the old words at the forward select

   =========  ======================  =============================================
   Distance   Predecessor at B2 time  Source
   =========  ======================  =============================================
   1          B3                      Word computed in B3, with its crossing clear
   2          H1                      H1
   3          H2                      H2
   4          H3                      H3
   5 or more  written                 RAM read data
   =========  ======================  =============================================

The row compares are made one stage early, in B1 against B2, B3, H1 and H2,
and registered. When several match, the newest one wins. The compares and
the select cover both the count word and the arm word, and counter writes
and disarms are forwarded in the same way as increments and arms.

Three rules fix the arm word that a successor starts from:

#. At distance 1 the successor takes the arm word that B3 computes, with the
   operation of B3 and any clear that B3 itself received applied. The
   crossing of B3 in the same cycle then clears the armed bit and the mask
   of that starting word. The history registers hold each word as it is
   written, with its crossing clear applied.
#. The crossing clear acts on the starting word of the successor, never on
   its result. An arm behind a crossing therefore writes its own mask and
   sets the armed bit. For example, an arm with threshold 0 and mask 10
   fires at once, and an arm with threshold 0 and mask 01 in the next cycle
   must fire at once to 01.
#. A fire at once, by an arm or by a counter write, counts as a crossing for
   the clear. For example, an arm with threshold 0 and mask 01 fires at
   once, and an arm with threshold 2 and mask 10 in the next cycle must store
   mask 10, not 11.

In the RTL the crossing flag of B3 gates the armed bit and the mask of the
word that B3 writes, and the same word is forwarded to B2. A successor thus
never writes back an arm word from before the crossing. The two one-cycle
loops of the bank are this crossing clear and the forwarded add (select,
48-bit add, register).

RAMs
----

Each bank has two ``toc_regfile`` instances on cclk, one for count words and
one for arm words. Read and write clocks are tied together. Each write is a
full word, and ``wmask_in`` is tied high. After ``cclk_rst_n`` each bank
writes zero to all 128 rows of both RAMs in 128 cycles, because the memories
start at random values, and then raises ``clear_done``. The registered AND of
the four ``clear_done`` signals is ``core_ready``.

The project keeps its own two-clock model with the LEF pin names, because the
behavioral model of the kit does not match its LEF and ORs writes. At a rising
read clock with ``ren_in`` high, ``rdata_out`` takes the word as it was
before any write at the same edge, and otherwise holds. A write stores
``wdata_in`` under ``wmask_in``. The kit provides typical timing only
(clock to read data 218 ps, setup and hold 50 ps on each input). Any timing
figure that rests on the macro is therefore an estimate.

Firing sequencer and queues
===========================

Sequencer
---------

The collector of the sequencer holds up to 16 crossing groups. A group is
the set of crossings of one cycle, with up to four entries tagged with their
bank index. S1 takes one item per cycle, in bank order within a group,
stamps it with the next sequence number and loads the S2 register of each
queue in the mask. The S2 registers hold one copy per queue and are placed
beside the queues, which gives the broadcast across the north edge its own
cycle.

A register response from ``toc_config`` also passes S1 and S2, to port 0
only. It takes no sequence number, and the sequencer may place it between
any two firings.

The crossbar issues only while ``issue_ok`` is high. ``issue_ok`` is
registered, and it is high for the next cycle only while the free collector
slots are at least the groups issued and now in X2 to S0, plus one for the
group that the current ``issue_ok`` may grant in X1, plus one for the next
issue. The count is taken before the push and the pop of the cycle. With all
six stages from X2 to S0 busy, issue is therefore allowed while at most 8
groups are held.

The sequencer stalls all queues together when any queue lacks space, to keep
the order common. For the next cycle, ``space_ok`` of a queue may be high
only while its free entries are at least 1 + (S2 valid) + (S1 emits),
counted whatever the mask of those firings. Each queue meets this with a registered
``space_ok`` that is high while its write side sees at most
``FIRE_QUEUE_DEPTH`` - 4 entries in use, so the sequencer admits a firing
while every queue holds at most ``FIRE_QUEUE_DEPTH`` - 4 entries. The bound
covers the three writes that a decision in S1 can meet beyond the registered
count, with one entry to spare.

While any queue has its cclk side out of RUN, the sequencer drops all
firings and responses for all ports alike. While dropping, S1 stamps and
discards each firing without waiting for space, and a dropped firing keeps
its sequence number. A queue whose cclk side has left RUN discards the word
in its S2 register. ``space_ok`` is high while the cclk side is out of RUN, so
that a port reset never backs up into the collector.

Firing queues
-------------

Each firing queue is a ``toc_async_fifo`` of ``FIRE_QUEUE_DEPTH`` entries of
32 bits, written on cclk and read on pclk. Its egress register drives
``pN_fire_data`` and ``pN_fire_valid``. It loads straight from the queue
storage when it is empty or when ``pN_fire_ready`` is high, and it takes a
word only while the synchronized write pointer shows the word present.

Throughput and latency
======================

.. table:: Main rates and margins

   ================================  ============================  =====================================
   Item                              Value                         Against
   ================================  ============================  =====================================
   Port supply, 4 x 781.25 / 1062.5  2.94 per cclk cycle           4 updates per cclk cycle of the banks
   Bank load, uniform random IDs     0.74 per cclk cycle           1 per cclk cycle per bank
   Firing broadcast                  1 per cclk cycle              1 per pclk cycle drained per port
   Completion to firing              10 cclk cycles, 11 measured   11 cclk cycles
   Collector                         16 groups                     8 groups in flight
   Credit loop in the block          at most 8 pclk cycles         16 credits
   ================================  ============================  =====================================

Update rate
-----------

The four banks take four updates per cclk cycle when traffic spreads over
them. The ports supply at most 4 x 781.25 / 1062.5 = 2.94 records per cclk
cycle. The update rate of four per cycle can therefore only be shown with a
standing backlog in the staging buffers. With uniformly random counter IDs at
full port rate each bank sees 0.74 records per cycle, below its rate of one,
and the staging buffers keep one busy bank from holding up the others.

Firing rate
-----------

The sequencer broadcasts one firing per cclk cycle, which is 1.36 firings per
pclk cycle, so a port can drain one firing per pclk cycle when all firings
go to all ports. With masks of one port each a port receives at most
1062.5 / (4 x 781.25) = 0.34 firings per pclk cycle. The firing rate is
therefore measured with four-port masks.

Latency
-------

From cycle 0 in the staging buffer to the firing queue write in cycle 10 the
pipeline takes 10 cclk cycles without contention. The requirement is 11 cclk
cycles with the FIFO crossings excluded.

The testbench sees neither end inside the block. ``fire_latency`` counts from
the first cclk cycle in which the record can be seen in cclk (the second
cclk edge after the earliest FIFO write) to the last queue write that can
have reached the egress register, three pclk edges before the firing is
seen at the pins. This reads 10 or 11 cclk cycles, depending on the phase of
cclk against pclk at the synchronizer of the firing queue. The figure is
therefore 11, at the limit. The FIFO heads are read straight from storage
for this reason, with no show-ahead or decoded-pointer register on the read
side of either FIFO.

Collector depth
---------------

A group must have a collector slot when it reaches S0, and the ``issue_ok``
rule in the section Sequencer reserves one. The groups in flight are those in
X1, X2, B0, B1, B2, B3 and S0, and one more because ``issue_ok`` is
registered, eight in all. A collector of 16 groups leaves eight groups of
standing backlog, up to 32 crossings, before issue stops. A collector of
eight groups would leave no slot over, and every group waiting in it would
stop issue.

Credit round trip
-----------------

.. table:: Credit loop inside the block

   ==============================================================  ==============================
   Step                                                            Time
   ==============================================================  ==============================
   Pin register to FIFO write                                      1 pclk cycle
   Write pointer through the cclk synchronizer, pop into staging   up to 3 cclk cycles (2.2 pclk)
   Read pointer through the pclk synchronizer and the fill decode  3 pclk cycles
   Credit register to ``pN_rx_credit``                             1 pclk cycle
   Total                                                           7.2 pclk cycles
   ==============================================================  ==============================

The pclk synchronizer samples on whole pclk edges, so a credit leaves the
block at most 8 pclk cycles after its record was taken. The 16 credits cover
a loop of 16 pclk cycles at one record per cycle. The block uses 8 of them
while the staging buffer has room, which leaves 8 pclk cycles for the sender,
from a credit at its input to the next record at ``pN_rx_valid``.

Firing queue depth
------------------

A queue sustains one firing per pclk cycle if the entries that the sequencer
may fill cover the loop from a pop at the egress to a new entry seen there
again. The read pointer reaches the cclk side and its fill decode in up to 3
cclk cycles, ``space_ok``, S1 and S2 take 3 more, and the new entry reaches
the egress register in up to 3 pclk cycles. This is about 9.5 ns, or 7.4
pclk cycles. At the default depth of 16 the sequencer admits firings while up
to 12 entries are in use, which covers the loop. A deeper queue also absorbs
a port that holds ``pN_fire_ready`` low for a while before the common stall
reaches the other ports.

Resets and crossings
====================

Asynchronous FIFOs
------------------

``toc_async_fifo`` serves the four ingress FIFOs (16 entries of 64 bits,
written on pclk) and the four firing queues (``FIRE_QUEUE_DEPTH`` entries of
32 bits, written on cclk). Storage has no reset and is written through one
``toc_clock_gate`` per entry, which avoids a hold mux.

Each pointer counts modulo 2 x DEPTH as a lap bit and an entry index. It
crosses as a position in a reflected Gray code of CODE_WIDTH = ceil(log2(2 x
DEPTH)) bits, offset by OFFSET = (2^CODE_WIDTH - 2 x DEPTH) / 2, so the
pointer takes the codes at positions OFFSET to OFFSET + 2 x DEPTH - 1. This
window is symmetric about the middle of the code, so its two ends differ in
the top bit only and the cycle changes one bit per step for any even depth.
At a depth of 16 the window is the whole 5-bit code. The cleared pointer is
the code at position OFFSET.

The read side reads the head straight from storage through a one-hot read
select, which advances with the read pointer. The head is valid while the
read Gray pointer differs from the synchronized write pointer, so a word is
seen in the cycle after its pointer leaves the synchronizer. There is no
show-ahead register. The write side decodes the synchronized read pointer
into a registered index and lap, and its occupancy is the difference of the
two pointers.

Crossings
---------

.. table:: Crossings

   =====================================  ======================  ================================================
   Signal                                 Direction               Synchronization
   =====================================  ======================  ================================================
   Write pointer of each FIFO             to the read side        Gray code, two-flop ``toc_sync``
   Read pointer of each FIFO              to the write side       Gray code, two-flop ``toc_sync``
   FIFO storage words                     write to read clock     Read only while the synchronized pointer shows them
   Hold flags ``w_hold``, ``r_hold``      both ways               Two-flop ``toc_sync``
   ``no_credit_gray``, four 8-bit counts  pclk to cclk            Gray count, two-flop ``toc_sync``
   ``test_cap_req``, ``scan_en``          pin to each PLL domain  Two-flop ``toc_sync`` in ``toc_occ``
   ``cclk_rst_n``, ``pclk_rst_n``         pin to own domain       ``toc_reset_sync``
   Synchronized core reset ``c_rst_n``    cclk to pclk            ``toc_reset_sync`` in each ingress
   =====================================  ======================  ================================================

In func and capture the crossing paths are bounded by
``set_max_delay -ignore_clock_latency 941`` with ``set_false_path -hold``.
The bound of one cclk period keeps the bits of a Gray pointer within one
cycle of each other at the destination. No clock groups are declared between
cclk and pclk, so a path between them that is not listed here is timed as a
synchronous path and shows up as a violation. In shift both trees carry
scan_clk, and the crossing paths are ordinary scan_clk paths, with hold
repaired there.

Reset synchronizers
-------------------

``cclk_rst_n`` and ``pclk_rst_n`` are active low. Each is asserted
asynchronously and released through a ``toc_reset_sync`` of two flops
clocked by the tree clock of its domain, at the output of the clock
controller. Each ingress also passes the synchronized core reset through a
``toc_reset_sync`` of its own on pclk (``u_core_rst_sync``). It is asserted
together with the core reset and released two pclk edges after the cclk
side, and synthesis merges the four identical copies into one pair of flops,
``u_ingress3.u_core_rst_sync``. The flops of these synchronizers are the
only ones with an asynchronous reset, because the ASAP7 scan flops have
none, and they stay out of the scan chains. Every other flop has a
synchronous reset or none. The pclk side of the ports learns of a core reset
directly through its synchronizer. Otherwise the other domain learns of a
reset only through the FIFO flush handshake. At power-up both resets must be
asserted.

Port reset
----------

``pclk_rst_n`` resets the pclk side of each interface: the pin registers,
the credit logic and held-credit counts, the no-credit drop counters, the
egress registers and the pclk sides of all eight FIFOs. Through the
handshake the cclk sides of all eight FIFOs flush. Counts, arms, staging
buffers, the crossbar, the bank pipelines and the sequence number are kept.

A port reset loses every firing that has not been transferred at the pins
when it is asserted. It also loses every firing stamped until the cclk sides
of all four queues have left RUN, because they flush what they hold, and
the sequencer drops every firing from then until all four are back in RUN.
A crossing during the port reset still clears the armed bit and takes its
sequence number, so its firing is lost in the same way for every port.

Core reset
----------

``cclk_rst_n`` resets the core: staging buffers, crossbar, bank pipelines,
sequencer, block registers and the cclk sides of the FIFOs. The sequence
number restarts at 0, and the banks clear both RAMs in 128 cycles before
``core_ready`` is set. The cclk side of each ingress FIFO is held in reset
until ``core_ready``. Through the handshake the pclk sides flush, and
credits are withheld until the core is ready. The held-credit counts
survive, and the ports then return 16 minus the held credits.

``pN_rx_ready`` and ``pN_rx_credit`` are gated by the pclk copy of the core
reset, so they are low from the first pclk edge after ``cclk_rst_n`` falls
until the port is back in service, as after ``pclk_rst_n``. A record
transferred at that first edge, which the pins still show as a transfer, is
discarded and its credit counts as spent. The held-credit count stays exact,
because the flush leaves the FIFO empty and the credit rule then returns
exactly the credits that the sender does not hold. Records offered later
wait at the sender and are applied after the reset. The firing queues learn
of the core reset through the handshake, and a firing waiting in the egress
register is withdrawn when the pclk side of its queue flushes.

Both resets
-----------

When both resets are asserted, all state of the block is reset and the
RAMs are cleared. The ports return 16 credits once the core is ready and the
handshake has finished, whichever reset ends last.

Flush handshake
---------------

A reset of either domain flushes both sides of every FIFO. The handshake
ensures that neither side ever uses a pointer that is changing or that has
not passed its synchronizer.

Each side has a side reset (its domain reset, and for the cclk side of an
ingress FIFO also the inverse of ``core_ready``), a state of RUN or FLUSH, a
hold flag (``w_hold``, ``r_hold``) that reaches the other side through a
two-flop ``toc_sync``, a cleared flag and a settle counter. A domain reset
never resets a pointer directly.

#. A side enters FLUSH when its side reset is asserted, or when it sees the
   hold flag of the other side high while in RUN. In FLUSH it raises its
   hold flag, neither pushes nor pops, and keeps its pointer.
#. A side out of RUN that sees the hold flag of the other side high clears
   its pointer (binary, Gray and the one-hot read select), because the
   other side has then stopped. It also sets its cleared flag, which the
   write side does only once its side reset is released.
#. Once its side reset is released, a side whose cleared flag is already
   set advances its settle counter by one at each edge, from 0 to 3. A write
   side released from its reset thus sets the flag at its first edge with
   the reset released and counts at the next three.
#. The write side drops ``w_hold`` at the first edge at which its count is
   already 3. It returns to RUN at the first edge at which ``w_hold`` is
   already low and it sees ``r_hold`` low.
#. The read side drops ``r_hold`` and returns to RUN in the same cycle, at
   the first edge at which its count is already 3 and it sees ``w_hold``
   low.

A side sees a flag through the two flops of its ``toc_sync``. A change
made at an edge of the other side is therefore seen at the second edge of
this side after it at the earliest, and acted on at the third.
A side leaves FLUSH only after it has seen the hold flag of the other side
high since its own side reset. While the other clock is stopped, as in a
capture of one domain, a side released from its reset therefore stays in
FLUSH with its hold flag high until that clock runs again.

The cleared flag of the write side is reset with the side and falls in RUN.
The cleared flag of the read side survives a read-side reset and a return to
RUN in which nothing was taken, because its pointer is then still the
cleared one, and it falls at the first pop. This is needed because the write
side may already have finished its half of the handshake and can miss a
short low of ``r_hold``, after which it never raises ``w_hold`` again. A read
side that waited for a fresh clear would then hang, which happened when the
read side was reset just after returning to RUN.

Out of power-up the state and flag flops of each side are reset by its side
reset. Each hold flag stays high for several cycles, so the other side can
never miss its rise. The settle count lets the cleared Gray code pass the
synchronizer of the other side before the other side runs.

Each queue stays in FLUSH for at least the settle count, and the drop signal
of the sequencer is the OR of the four cclk-side states. A queue cclk side
therefore returns to RUN only after at least one cclk cycle in FLUSH while
the sequencer was dropping.

Minimum length
--------------

Each reset pin must be held low for at least 8 pclk cycles (10.24 ns),
which is more than 10 cclk cycles. Within this time every FIFO side in the
reset domain raises its hold flag at its first edge, and the other side sees
the flag after two synchronizer edges and one edge of sampling uncertainty
and enters FLUSH at the next edge. This takes at most 1 cclk and 4 pclk
cycles (6.06 ns) for a core reset and 1 pclk and 4 cclk cycles (5.04 ns) for
a port reset. The cclk side of every queue has thus entered FLUSH before the
pclk side of any queue can return to RUN, and the remaining time is margin.
The synchronized reset lasts 2 edges beyond the pin, every flop with a
synchronous reset sees at least two reset edges, and data flops without
reset are qualified by valid bits that are reset. The handshake then
completes on its own, because each hold flag stays high until the other side
has answered. ``core_ready`` rises about 128 cclk cycles after
``cclk_rst_n`` is released.

Return to service
-----------------

A port is back in service when ``pN_rx_ready`` rises. ``pN_rx_ready`` and
``pN_rx_credit`` are registers loaded from the RUN state of the write side
of the ingress FIFO and from the pclk copy of the core reset
(``pN_rx_credit`` also from the credit rule), so both rise one pclk edge
after the later of the two, and a credit never comes before
``pN_rx_ready``. The least time from the release of a reset pin follows
from the steps of the flush handshake with every synchronizer at its
shortest. Edge n below is the n-th rising edge of a clock after the
pin rises.

.. table:: Least release after ``pclk_rst_n`` alone

   =============================================================  ============================
   Step                                                           pclk edge
   =============================================================  ============================
   ``toc_reset_sync`` releases the side reset                     2
   Write side sets its cleared flag (``r_hold`` is high)          3
   Settle count 1, 2 and 3                                        4 to 6
   ``w_hold`` dropped                                             7
   Read side sees ``w_hold`` low and drops ``r_hold``             third cclk edge after edge 7
   Write side sees ``r_hold`` low                                 10
   Write side returns to RUN                                      11
   ``pN_rx_ready`` and the first ``pN_rx_credit`` rise            12
   =============================================================  ============================

The third cclk edge after pclk edge 7 comes at least two cclk periods
(1.88 ns) later, after pclk edge 8, so the first stage of the pclk
synchronizer takes the low ``r_hold`` at edge 9 at the earliest.

.. table:: Least release after ``cclk_rst_n`` alone

   =============================================================  ====================================
   Step                                                           Edge
   =============================================================  ====================================
   ``toc_reset_sync`` releases ``c_rst_n``                        cclk 2
   Memory clear, one row of each RAM per edge                     cclk 3 to 130
   ``clear_done`` set with the last row                           cclk 130
   ``core_ready`` registered                                      cclk 131
   Ingress read side settle count 1, 2 and 3                      cclk 132 to 134
   ``r_hold`` dropped, read side in RUN                           cclk 135
   Write side sees ``r_hold`` low                                 second pclk edge after cclk edge 135
   Write side returns to RUN                                      third pclk edge after it
   ``pN_rx_ready`` and the first ``pN_rx_credit`` rise            fourth pclk edge after it
   =============================================================  ====================================

The read side sets its cleared flag while the write side answers the core
reset with ``w_hold``, and keeps it through its reset. ``w_hold`` has been
low again for many cycles when the count ends. The cclk edge 135 comes at
least 134 cclk periods (126.12 ns) after the release. The first pclk edge
after it is therefore edge 99 at the earliest (99 x 1.28 ns = 126.72 ns),
and ``pN_rx_ready`` rises at pclk edge 102 at the earliest. When both resets
are released together, both chains must complete, and the later bound of
102 pclk edges holds.

The greatest time follows from the same steps with every synchronizer one
edge late and each crossing at its worst phase, where the first edge of the
receiving clock comes a full period after the change.

.. table:: Greatest release after ``pclk_rst_n`` alone

   =============================================================  =============================
   Step                                                           pclk edge
   =============================================================  =============================
   ``toc_reset_sync`` releases the side reset                     3
   Write side sets its cleared flag (``r_hold`` is high)          4
   Settle count 1, 2 and 3                                        5 to 7
   ``w_hold`` dropped                                             8
   Read side sees ``w_hold`` low and drops ``r_hold``             fourth cclk edge after edge 8
   Write side sees ``r_hold`` low                                 13
   Write side returns to RUN                                      14
   ``pN_rx_ready`` and the first ``pN_rx_credit`` rise            15
   =============================================================  =============================

The fourth cclk edge after pclk edge 8 comes at most four cclk periods
(3.76 ns) later, before pclk edge 11 (3.84 ns after edge 8). The first stage
of the pclk synchronizer takes the low ``r_hold`` at edge 11, and one edge
late the write side sees it at edge 13.

.. table:: Greatest release after ``cclk_rst_n`` alone

   =============================================================  ====================================
   Step                                                           Edge
   =============================================================  ====================================
   ``toc_reset_sync`` releases ``c_rst_n``                        cclk 3
   Memory clear, one row of each RAM per edge                     cclk 4 to 131
   ``clear_done`` set with the last row                           cclk 131
   ``core_ready`` registered                                      cclk 132
   Ingress read side settle count 1, 2 and 3                      cclk 133 to 135
   ``r_hold`` dropped, read side in RUN                           cclk 136
   Write side sees ``r_hold`` low                                 third pclk edge after cclk edge 136
   Write side returns to RUN                                      fourth pclk edge after it
   ``pN_rx_ready`` and the first ``pN_rx_credit`` rise            fifth pclk edge after it
   =============================================================  ====================================

The cclk edge 136 comes at most 136 cclk periods (128.00 ns) after the
release, which is 100 pclk periods. The first pclk edge after it is
therefore edge 101 at the latest, and ``pN_rx_ready`` rises at pclk edge 105
at the latest. When both resets are released together, the pclk side has
finished its part by pclk edge 8 and waits for ``r_hold``, so the bound of
105 pclk edges holds as well. The pclk copy of the core reset takes
``c_rst_n`` from cclk edge 3 and is released by pclk edge 6 at the latest,
so it never decides the time to service.

Clocks
======

Clock controller
----------------

Each domain has a ``toc_occ`` beside the southwest corner, with the parameter
``DOMAIN`` (0 for cclk, 1 for pclk). The PLL clock passes one
``toc_clock_gate`` and one ``toc_clock_mux`` to the tree.

* The gate enable is ``!test_mode || window``, and its test enable is tied
  low. In func the gate is open without any flop to start, and no scan_clk
  edge is needed.
* The mux selects scan_clk when ``test_mode && scan_en`` and the gated PLL
  clock otherwise.
* ``test_cap_req`` and ``scan_en`` each pass a ``toc_sync`` on the PLL
  clock. A rising edge of the synchronized request, with the synchronized
  ``scan_en`` low, ``test_mode`` high and ``test_cap_domain`` equal to
  ``DOMAIN``, sets the first of two window flops, which feeds the second.
  The window is the OR of the two, and because the gate latches its enable
  while the PLL clock is low, it passes two full PLL pulses.

The controller flops have no reset. The logic is feed-forward and settles a
few cycles after the PLL clock starts.

The tester changes ``scan_en`` only while scan_clk is low. The capture window
is closed then, so both inputs of the mux are low when it switches and no
short pulse can reach the tree. The tester holds ``test_cap_req`` low for at
least 4 PLL cycles between requests, and starts a capture only after
``scan_en`` has been low for 4 PLL cycles. The controller simulations run
with scan_clk stopped low and show the two pulses at the PLL period, with no
pulse shorter than 45% of the period when switching between shift and
capture.

Insertion budget
----------------

The insertion delay from the corner pin must be at most 350 ps at SS after
the 5% late derate, controller included. The budget before derate is
therefore 333 ps (333 x 1.05 = 349.7 ps).

.. table:: Insertion budget at SS, before derate

   =================  ===========  ===========================================
   Segment            Budget (ps)  Basis
   =================  ===========  ===========================================
   Pin to controller  15           Controller placed beside the clock pins
   Controller         55           ICGx2 and AO22x2 (SLVT)
   Trunk              100          Corner to the tree root, up to about 160 um
   Tree               163          Root to the flop and RAM clock pins
   Total              333
   =================  ===========  ===========================================

The controller figure comes from the SS SLVT Liberty of the kit. At 10 ps
input slew and 5.76 fF load, ICGx2 takes about 24 ps from CLK to GCLK and
AO22x2 about 31 ps, 55 ps together. The select inverter of the mux is not in
the clock path.

Trees
-----

The cclk tree is rooted at the core center, near the crossbar and the
sequencer. The pclk tree is rooted on the vertical center line, between the
core center and the north band, where the pclk logic lies. All clock cells
are SLVT. Clock nets on M5 to M7 keep the layer's width with twice its
spacing, because the kit forbids a width that is an even multiple of the
minimum. Skew must be
at most 80 ps per domain. The RAM clock pins hang on the same tree as the
bank registers and may arrive early, to ease the 50 ps hold of the RAM
inputs. A tree trial on the first placement measures the insertion delay.

Each tree is built in three parts below its root: the register tree, the
tree of the storage clock gates, and one small tree behind each gate. The
register tree is delayed by buffer stages at the root until the domain's
skew meets its target at the tree stage, and the last stage is sized, or
taken out, for the least skew. The target is 60 ps for cclk, whose tree
needs no stage, since a stage adds about 20 ps to its insertion. For pclk it
is 45 ps: the routed pclk tree of release 1.0 read 20 ps more skew than its
tree stage, and pclk must stay at 70 ps or less when routed, so that 10 ps of
the 80 ps limit remain for the parent.
The controller's own flops run on the ungated PLL clock and reach the mean
register arrival through a chain of buffers beside the controller. Their
synchronizers take ``test_cap_req`` and ``scan_en`` from ports, and every
register on a port path must be clocked within 5% of the period of the mean
arrival of those registers. Without the chain the controller flops would be
clocked about 300 ps ahead of the port registers of the tree.

Modes
=====

.. table:: Modes

   =======  =============  ===========  ==================================================
   Mode     ``test_mode``  ``scan_en``  Tree clocks
   =======  =============  ===========  ==================================================
   func     0              0            cclk and pclk from the PLL, gates open
   shift    1              1            scan_clk through both muxes at 100 MHz
   capture  1              0            Two PLL pulses at full rate in the selected domain
   =======  =============  ===========  ==================================================

All three clocks are created in all three modes, each on its own port under
its own name (cclk 941.18 ps, pclk 1280 ps, scan_clk 10 ns). The controller
flops are thus always clocked. No generated clock reuses these names.
Capture closes at full frequency at SS and FF, one domain at a time.

The constraints select the clock of each tree by holding the select of each
controller's clock mux, and never hold a clock gate's enable or test enable
at 1, because OpenSTA passes no clock edge through a clock gate whose
enable or test enable is constant 1. Func holds ``scan_en`` at 0, which
keeps both muxes on the PLL clocks and every storage gate's test enable
low, and leaves ``test_mode`` free. Because ``test_mode`` is static in the
mode, its paths are bounded by ``set_max_delay 941`` with no hold check.
Shift holds ``test_mode`` and the select pins of both muxes
(``u_select_inv/A`` and ``u_mux/B2`` of ``u_cclk_occ.u_mux`` and
``u_pclk_occ.u_mux``) at 1 and leaves ``scan_en`` free, with an input delay
on scan_clk, so the functional paths are timed on scan_clk too. Capture
holds ``test_mode`` at 1 and ``scan_en`` at 0. Each mode's constraints, read
alone with the netlist in OpenSTA, thus time every register of the mode.

Scan
====

Every flop except those of the reset synchronizers (``u_cclk_rst_sync``,
``u_pclk_rst_sync`` and ``u_ingress3.u_core_rst_sync``) and the clock
controller flops is a scan flop. The synthesized DFFHQN flops are swapped
for SDFH by an odb script in the place stage before global placement. There
are eight chains, none crossing a domain, divided between cclk and pclk in
proportion to their scan flops. The synthesized netlist at the default
depth has 10,011 scan flops on cclk and 4,848 on pclk, which gives five cclk
chains of about 2,000 flops and three pclk chains of about 1,620 flops, and
a shift of about 20 us per pattern at 100 MHz. The scan ports stay on the
west edge.

The chains are stitched twice. After global placement they are stitched by
location, in bands of height, so that the early checks see a complete scan
structure. Once the tree is built, the tree stage stitches them again along
the tree. A walk of each domain's tree from the controller's clock mux takes,
at each clock net, the flops on that net as one group and then each subtree
below it, in falling order of the mean clock arrival of its flops. Flops on
one leaf buffer therefore follow each other, visited nearest first, leaves
follow each other along their branch, and the walk leaves a branch only once.
The walk is cut into the domain's chains with the same counts and lengths as
before. A hop between flops on one leaf buffer shares the whole clock path,
so its hold check sees only the wire difference between the two clock pins,
and at FF it needs no hold buffer. A hop from one leaf or branch to another
runs, as far as the order allows, from the later clock to the earlier one,
which adds to hold slack and takes from setup slack, of which shift at
100 MHz has several nanoseconds. A branch is the register tree or the tree
behind one storage clock gate.

Stitched by location, 3,454 of the 14,859 hops lay on one leaf buffer, 5,615
across leaves of one branch and 5,782 across branches. Stitched along the
tree, 13,798 lie on one leaf, 925 across leaves of one branch and 128 across
branches, and the hold repair of the tree stage puts no buffer on a hop on
one leaf (run records Tree order and hold margin trials, section Hop
classes, and Release 1.1 run).

No chain ends on the first stage of a synchronizer. The FIFO entry clock
gates take ``scan_en`` on their test enable, so ``scan_en`` must be low in
func. The gate in each clock controller has its test enable tied low.
``scan_out`` is tied low in the RTL until the chains are stitched, and the
pin placement stays fixed.

Size
====

Synthesis
---------

The figures below come from the trial synthesis of the synth stage of the
flow, at the slow corner with LVT first and before scan. It was run at the
planned depth of 32 and at the smallest accepted depth of 16 on the same RTL.

.. table:: Trial synthesis

   ====================  ======  ======  =======================================
   ``FIRE_QUEUE_DEPTH``  Cells   Flops   Area of cells and macros (um²)
   ====================  ======  ======  =======================================
   32                    52,169  16,641  10,706
   16                    48,985  14,877  10,001
   ====================  ======  ======  =======================================

Each entry of one queue adds about 50 cells and 28 flops. The clock trees,
the repair and hold buffers and the scan swap add an estimated 12 to 15%
between synthesis and the placed netlist, which predicts about 55,000 placed
cells at depth 16 and about 59,000 at depth 32. ``FIRE_QUEUE_DEPTH`` is set
to 16, the accepted value nearest to the target of about 50,000 placed cells.
The queue still sustains one firing per pclk cycle at this depth (section
Firing queue depth).

Hold repair adds little once the chains follow the tree (section Scan): the
final layout of release 1.1 holds 52,205 cells with 128 hold buffers, of
which sign-off's size check counts 46,010 with buffers and tie cells left
aside. Release 1.0, with its chains stitched by location, needed 13,255 hold
buffers and held 65,558 cells.

The locked limits give the design a planned size of 100,000 cells. That
figure is a bound with room for synthesis settings, and the size check allows
1.5 times it. This specification keeps its own planned size of about 50,000
placed cells.

.. table:: Flops by unit at depth 16, from the synthesized netlist

   ==========================  =====================  ===================
   Unit                        Domain                 Flops
   ==========================  =====================  ===================
   Ingress x4                  pclk write, cclk read  4 x 1,699 = 6,795
   Configuration               cclk                   179
   Increment crossbar          cclk                   1,193
   Counter bank x4             cclk                   4 x 917 = 3,668
   Firing sequencer            cclk                   955
   Firing queue x4             cclk write, pclk read  4 x 517 = 2,068
   Clock controllers, resets   per domain             19
   Total                                              14,877
   ==========================  =====================  ===================

The ingress holds most of the flops, in the FIFO storage of 16 x 64 bits and
the four staging buffers of 2 x 64 bits per port. A bank holds the X2
operation and the RAM data through B1 and B2, the B3 registers and three
history registers of 117 to 125 bits. The crossbar holds the operands of all
four heads per bank in its X1 register. Synthesis removes the queue storage
bits above the counter ID, which are always zero in a firing record. Only the
queue of port 0 keeps bit 31 and the address bits of the register response.
The 130 clock gates are one per FIFO entry and one per clock
controller.

Area and outline
----------------

The outline was set from the LEF areas of the synthesized cells and macros,
10,046.5 um² at depth 16 of which the eight macros (8.36 um x 33.6 um each)
take 2,247 um², as a square core at 53% utilization. The core width is
rounded to a multiple of four sites (0.216 um), so that the bank slots start
on the site grid, and the height to whole rows (0.27 um). The floorplan stage
now takes the core and die below as fixed figures, and the floorplan rule
check holds the placed design to them.

.. table:: Outline at depth 16

   =============================  ============================
   Item                           Value
   =============================  ============================
   Core                           137.592 um x 137.700 um
   Sites and rows                 2548 sites, 510 rows
   Utilization, cells and macros  53.0%
   Macros                         11.9% of the core
   Margin on each side            2.16 um (8 rows, 45 M4 tracks)
   Die                            141.912 um x 142.020 um
   =============================  ============================

The margin keeps the RAM pins on their tracks. The outline is near square,
within the 1.2:1 aspect limit, and is frozen at RTL freeze. The scan swap
adds 0.0729 um² per flop (SDFHx1 0.3645 um² against DFFHQNx1 0.2916 um²),
about 1,080 um², so the cells and macros take about 59% of the core before
the clock trees and the repair and hold buffers.

Floorplan
=========

Data flows from the north edge south to the banks and back north to the
firing queues. The floorplan follows this flow in three bands.

.. code-block:: text

    north   port 0      | port 1      | port 2      | port 3
            FIFO, staging, firing queue under the pins of each port (pclk)
    middle  crossbar over the banks, sequencer and configuration at the center
    south   bank 0      | bank 1      | bank 2      | bank 3
            A  logic  C | A  logic  C | A  logic  C | A  logic  C
    SW corner: clock and reset pins, clock controllers

.. table:: Bands

   ======  =====================================================
   Band    Content
   ======  =====================================================
   North   Ingress and firing queue of each port, in its quarter
   Middle  Crossbar, sequencer, configuration
   South   RAM row (33.6 um) and the bank logic north of it
   ======  =====================================================

Pins
----

Ports 0 to 3 sit on the north edge in port order from west to east. The 101
pins of each port lie within its quarter of the die edge (35.5 um), on M5 and
M7. The test pins are on the west edge, with scan_clk the southmost. The
clock and reset pins are at the southwest corner. ``cclk`` and
``cclk_rst_n`` are on the south edge in the channel of bank 0, just east of
its arm RAM, and ``pclk`` and ``pclk_rst_n`` are on the west edge just north
of the RAM row. The two clock controllers are placed beside them. Each port
signal is registered by a flop placed at its pin, except ``pN_fire_ready``
(see the section Port timing).

Bank slots
----------

The south band has four bank slots from west to east, each a quarter of the
core width (34.4 um). In each slot the arm RAM (MY, pins east) and the count
RAM (R0, pins west) sit flush with the south core edge and face the bank
logic in the channel between them, which is 34.4 - 2 x 8.36 = 17.7 um wide
between the macro edges and 13.4 um wide inside the keep-out of 2.16 um
around each macro. RAMs of neighboring banks sit back to back. The bank
logic and its hold buffers extend north of the RAM row. The channel leaves
room for the hold buffers on the 640 RAM inputs (two RAMs of 80 inputs per
bank), which the FF corner needs because the 50 ps RAM hold exceeds the
clock-to-output of the driving flops (36 to 45 ps at FF).

Long paths
----------

The X1 stage is the longest loop in the floorplan. The staging heads of one
bank lie in four port quarters across the north band, and the compares, the
priority and the pops run from there to the crossbar and back within one
cclk cycle. The X2 registers drive the banks from beside them, and the S2
copies sit beside the queues. The other wires between the bands therefore
have a cycle each.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and a mesh on M8
and M9. The block supply pins are on M9. Signals route up to M7. The static
IR drop is judged with feed points on the M9 mesh at the bump pitch of the
parent. The sign-off configuration assumes bumps on a 25 um checkerboard that
alternates VDD and VSS, so each rail has a bump every 50 um along a row, and
puts one feed point for each bump on the nearest M9 strap of its rail. The
limit is 3% per rail (21 mV at the typical corner's 0.7 V). It is the part of
the drop allotted to this level, because the drop of the parent grid adds to
it.

The drop analysis loads each RAM with its own Liberty power on the workload,
about 5.85 mW, plus the 2 mW per RAM that the locked limits add to each
instance, so 7.85 mW per RAM. Both parts are estimates, since the RAM has
only a typical model. The eight RAMs then draw about 63 mW of
the block's 87 mW, all of it in the south band, and set the grid.

.. table:: Power grid

   =====  ==================  =========  ==========================================
   Layer  Width (um)          Pitch      Use
   =====  ==================  =========  ==========================================
   M1,M2  0.018               0.54       Cell rails
   M5     0.12                5.4        Straps, vertical
   M5     0.12                1.08       Over each RAM and its keep-out, to every M4
                                         supply stripe of the RAM
   M6     0.288               5.4        Straps, horizontal
   M7     0.544               2.7        Straps, vertical, the widest odd multiple
                                         of the minimum below the 0.64 um limit
   M8,M9  1.96                10.8       Mesh and block pins, 1 um or more apart
   =====  ==================  =========  ==========================================

The pitch is that of one VDD and VSS pair. The RAMs' supply pins are 45
horizontal M4 stripes of each rail across the full RAM width. At a pair
pitch of 5.4 um only one or two M5 straps of each rail would cross a RAM, so
the RAM grid has its own M5 straps at 1.08 um. The M6 to M7 vias use a cut
pitch of 0.34 by 0.08 um, which the V6 spacing rule needs.

Timing
======

Port timing
-----------

Every ``p*_`` port has its budget in func and capture against the pclk edge
at the block pin. Inputs arrive 640 ps after the edge, and outputs are
required 575 ps before the next edge.

An input pin register has 1280 - 640 - 38.4 = 601.6 ps, less its setup, and
its clock insertion adds to this. An output path has 1280 - 575 - 38.4 = 666.6
ps after the pin edge, and the late insertion of up to 350 ps leaves
316.6 ps, about 300 ps, for the clock-to-output of the flop (about 70 ps for
SDFHx1 at SS), the output buffer and the wire to the pin. For this reason
each output is driven straight from a flop at its pin and each input except
``pN_fire_ready`` is captured by a flop with no logic in front.

``pN_fire_ready`` drives the load enable of the egress register
(``!fire_valid_q || fire_ready``) and the advance of the queue read pointer
through a few gates. A registered ready would see the receiver one cycle
late and either repeat a firing or halve the firing rate. The input budget
leaves about 600 ps for these gates and their fan-out to the 33 egress flops.

Hold margins
------------

Hold is repaired at three stages, each on its own parasitics, and each
stage's margin is the gap measured between its parasitics and a later,
more exact view of the same endpoints. The gap is taken over the endpoints
whose hold slack was under 30 ps at the earlier view, as the earlier slack
less the later one, so that a positive gap is optimism of the earlier view.
The flow prints it at the global route stage (placement to global route)
and at the ECO stage (global route to extraction, and placement to
extraction).

.. table:: Hold margin per stage

   ==========================  ======================  ==========  =====================================
   Stage                       Parasitics              Margin      Gap it covers
   ==========================  ======================  ==========  =====================================
   Tree, twice                 placement               5 ps        placement to extraction
   Global route, before route  placement               5 ps        placement to extraction
   Global route, after route   global route            2 ps        global route to extraction
   ECO                         extraction, new nets    2 ps        global route to extraction
                               by the global route
   ==========================  ======================  ==========  =====================================

The hold uncertainty of 10 ps is in the constraints and is not part of a
margin. The figures behind the margins were measured as follows.

- Placement to global route: on the tree order of the chains, with the
  tree stage repaired at 5 ps, 18,213 endpoints were under 30 ps on
  placement parasitics. The global route's estimate was below the
  placement estimate by 3.49 ps at the 99th percentile and by 15.78 ps at
  most, and above it by 0.49 ps on mean. Four endpoints went under zero.
- Global route to extraction: 1.4 ps at the worst endpoint on the layout of
  release 1.0, once the clock rule kept the layer's width (run record
  Closure run, section Hold, flow against sign-off).
- Extraction to sign-off: none. The final stage and sign-off read the same
  worst hold to 0.01 ps on release 1.0.

The placement margin of 5 ps covers the placement to global route gap of
99% of the endpoints and the global route to extraction gap together (3.49
+ 1.4 = 4.9 ps). The rest of the endpoints, whose estimate moves more from
placement to global route, are repaired where the gap appears: on the global
route's parasitics after the route, with the 2 ps that cover the global
route to extraction gap, and on the extracted route in the ECO stage. The
ECO's new and changed nets are estimated by the incremental global route
until the final stage extracts them, so the ECO takes the global route's
margin.

The layout of release 1.1 measured the gaps again, over the endpoints under
30 ps at the earlier view
(run record Release 1.1 run, section Hold gaps):

.. table:: Hold gaps measured on release 1.1

   ==============================  ===========  ===============  =========
   Gap                             Most (ps)    99th pct. (ps)   Mean (ps)
   ==============================  ===========  ===============  =========
   Placement to global route       16.66        3.24             -0.59
   Global route to extraction      11.05        4.55             +0.77
   Placement to extraction         22.84        4.98             +0.18
   ==============================  ===========  ===============  =========

The placement margin of 5 ps covers the placement to extraction gap of 99%
of the endpoints. The global route to extraction gap is larger per endpoint
than release 1.0's worst-endpoint figure of 1.4 ps suggested: 4.55 ps at the
99th percentile against the route margin of 2 ps. On release 1.1 it left one
endpoint under zero before the ECO, which the ECO repaired with two buffers.
A route margin of 5 ps would match the measured gap.

Release 1.0 repaired hold with 15 ps at every stage before the ECO, sized
for a gap of 10.3 ps from the global route to extraction that came from the
clock rule's double width. At 15 ps the tree stage found 10,022 endpoints
to repair; at 5 ps, with the chains still stitched by location, 3,041; and
at 5 ps with the chains in tree order, 93 (run records Tree order and hold
margin trials, and Release 1.1 run).

Every stage that estimates wire parasitics takes the clock wires at M5's
resistance and capacitance, which the tree is built against, in place of
the platform's clock value of 51 ohm/um.

Verification
============

A Python reference model (``model/toc_model.py``) gives the records, the
semantics and the firing order, and generates the inputs of the testbench
runs. Its own unit tests are in ``model/test_toc_model.py``. The
self-checking top-level testbench is written from this specification and the
Niwot-TOC interface and checks all records at the ports. Its runs and figures
are listed in the Niwot-TOC interface, section Figures.

Two Murphi models, run by ``make model`` with rumur, check the parts of the
design where state is read and written back later. They are built at the
smallest sizes at which requests collide.

``models/bank_pipeline.m`` models one bank cycle by cycle, from the X2
operation through B0 to B3 and the three history registers, with the RAM read
that misses writes at its own edge, the newest-match forward select and the
crossing clear. It contains only the bypasses stated in the section Bank
pipeline and no stall. It checks that every RAM write and every crossing,
with its mask, equal those of the same operations applied one after another.

``models/fire_order.m`` models the crossing groups into the collector, the
reservation by ``issue_ok``, the serialization and stamping in S1, the
broadcast to the queues with the common stall and the common drop, the port
reset with the flush of each queue, and ports that take firings at their own
pace. It checks that every running port holds exactly its firings in stamp
order, that no queue is written while full, that the collector never
overflows, and that every state drains.

Model-checking results
======================

``make model`` runs ``models/run.sh``. It generates C with rumur on 8
threads, compiles it with ``-O2 -mcx16`` and stops any model after 300 s.
Idle fields are undefined in both models to keep the state count down.

.. table:: Results

   =====================  ===========  =========  ========  ===============
   Model                  State size   States     Time (s)  Result
   =====================  ===========  =========  ========  ===============
   ``bank_pipeline.m``    218 bits     5,793,589  187       No error found
   ``fire_order.m``       111 bits     1,393,252  51        No error found
   =====================  ===========  =========  ========  ===============

Each model has switches that undo one fix of the design. ``models/run.sh``
runs a copy with each switch set and fails unless the copy gives its
counterexample.

.. table:: Switch variants

   ==========================  ========================  ============================================
   Variant                     Switch                    Counterexample
   ==========================  ========================  ============================================
   One history register        ``HISTORY`` 1             A write differs from the operations in order
   No crossing clear           ``CROSSING_CLEAR`` false  A write differs from the operations in order
   Reset shorter than minimum  ``MINIMUM_RESET`` false   A port takes a firing out of order
   No blind cycle              ``BLIND_CYCLE`` false     A crossing group arrives at a full collector
   ==========================  ========================  ============================================

What the models leave out
-------------------------

The bank model has one row that takes every operation and a second row that
takes only counter writes of 0. The second row fills the pipeline and the
history, and it stands for idle cycles. Counts are modulo 4, thresholds 0 to
3 and increments 1, with two ports. It has no failure counts, no crossbar or
merge, and no RAM clear or cclk reset.

The order model has 2 banks and 2 ports with masks 01, 10 and 11, a
collector of 2 groups, 2 edges from issue to the collector (6 in the design),
a queue depth of 2 plus the egress register and sequence numbers modulo 4.
Its pointer synchronizers have no delay, and the flush is reduced to the RUN
and FLUSH states of each side. It has no register responses and no cclk
reset. Freedom from deadlock is checked as a drain within 16 cycles, with
every port ready and no new work, from every reachable state.

Decisions
---------

The models forced the following rules, which are stated in the sections named.

* The arm word that a successor takes at distance 1, the crossing clear on
  the starting word and the fire at once as a crossing (section Forwarding,
  rules 1 to 3).
* The ``issue_ok`` count with the grant in flight, and the ``space_ok`` count
  whatever the mask (section Sequencer).
* Stamping and discarding without space while dropping, and the discard of
  the S2 word by a queue out of RUN (section Sequencer).
* The firings that a port reset loses, and a minimum reset length that covers
  every queue cclk side entering FLUSH (sections Port reset and Minimum
  length).
* A queue cclk side returns to RUN only after at least one cclk cycle in
  FLUSH while the sequencer was dropping (section Flush handshake).

Decisions of release 1.2
========================

* Register read and clear (configuration sub-opcode 4 on port 0) answers
  like a register read and reloads ``config_dropped`` or
  ``reserved_dropped`` with the drop events of its own cycle. In release 1.1
  software could only read a count and then write 0 to it, and every drop
  event between the read and the write, and in the write's own cycle, was
  lost without trace (Niwot-TOC interface, section Register writes and drop
  counts). The write keeps its rule. The read and clear is the way to clear
  a count without loss (Niwot-TOC interface, section Register read and clear
  and drop counts).
* The change is made as a netlist ECO on the layout of release 1.1, with the
  read and write flags' unused code in place of a new register, so that the
  clock tree and the scan chains stay those of release 1.1.
