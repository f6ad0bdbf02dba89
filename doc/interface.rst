===================
Niwot-TOC interface
===================

Niwot-TOC has four identical port interfaces on pclk, a group of clocks and
resets at the southwest corner and a group of test pins on the west edge.
Port N (N = 0 to 3) receives 64-bit records with valid, ready and credit, and
sends 32-bit firing records with valid and ready. Configuration arrives
in-band on port 0, and register responses return on the firing stream of
port 0.

Changes in release 1.3
======================

Release 1.3 changes two rules at the ports. Every other rule is as in
release 1.2.

* A transfer is judged only against credits whose ``pN_rx_credit`` pulse
  has reached the pins by the transfer's cycle (section Credits). In release
  1.2 a transfer in the cycle before a credit pulse was taken with that
  credit, and the next transfer was then dropped as one without credit.
* ``pN_rx_ready`` and ``pN_rx_credit`` fall at the first pclk edge after
  ``cclk_rst_n`` falls (section Transfers during reset). In release 1.2 they
  stayed high for up to five pclk edges, and the records transferred then
  were lost with their credits spent.

Changes in release 1.2
======================

Release 1.2 adds one record, register read and clear (configuration
sub-opcode 4 on port 0). Every other rule is as in release 1.1. The places
that change are marked *Release 1.2* below, each with the rule of release
1.1 beside it:

* Sub-opcode 4 on port 0 is a register read and clear, and no longer a
  reserved record (table Configuration sub-opcodes).
* On ports 1 to 3 an opcode 4 record with sub-opcode 4 counts in
  ``config_dropped`` only (section Registers).
* ``reserved_dropped`` no longer counts sub-opcode 4 (section Registers).
* The rule for a read and clear against the drop events of its cycle
  (section Register read and clear and drop counts), and against a port
  reset (section Resets).

Release 1.1 had no way to read and clear a drop count without loss: software
read ``config_dropped`` or ``reserved_dropped`` and then cleared it with a
register write of 0, and every drop event between the read and the write,
and in the write's own cycle, was lost without trace.

Ports
=====

===================  ===  =====  ==================  =====================================================
Port                 Dir  Width  Timing              Function
===================  ===  =====  ==================  =====================================================
``cclk``             in   1      clock               Core clock from the PLL, 941.18 ps
``pclk``             in   1      clock               Port clock, 1280 ps, asynchronous to cclk
``cclk_rst_n``       in   1      asynchronous        Core reset, active low
``pclk_rst_n``       in   1      asynchronous        Port reset, active low
``pN_rx_data``       in   64     pclk                Ingress record
``pN_rx_valid``      in   1      pclk                Record valid, only while the sender holds a credit
``pN_rx_ready``      out  1      pclk                High while the ingress FIFO of the port is in service
``pN_rx_credit``     out  1      pclk                One pulse of one cycle per credit returned
``pN_fire_data``     out  32     pclk                Firing record, or register response on port 0
``pN_fire_valid``    out  1      pclk                Firing record valid
``pN_fire_ready``    in   1      pclk                Receiver ready
``scan_clk``         in   1      clock               Test clock, 10 ns, used for shift only
``test_mode``        in   1      static per mode     0 in func, 1 in shift and capture
``scan_en``          in   1      static per mode     1 in shift, 0 in func and capture
``test_cap_req``     in   1      asynchronous        Capture request, rising edge
``test_cap_domain``  in   1      static per pattern  Capture domain, 0 for cclk and 1 for pclk
``scan_in``          in   8      scan_clk            Scan chain inputs
``scan_out``         out  8      scan_clk            Scan chain outputs
===================  ===  =====  ==================  =====================================================

The module header lists the ports in the order of the table. The ``pN_``
group is repeated for N = 0 to 3, in the order ``rx_data``, ``rx_valid``,
``rx_ready``, ``rx_credit``, ``fire_data``, ``fire_valid``, ``fire_ready``.

Every ``pN_`` input except ``pN_fire_ready`` is captured by a flop with no
logic in front, and each ``pN_`` output is driven straight from a flop.
``pN_fire_ready`` is exempt from this rule. It drives the load enable of the
egress register and the read pointer of the firing queue through a few
gates, so that the egress can take a new record in the cycle in which the
current one is accepted. The port budgets are given in the Niwot-TOC
specification, section Port timing.

Transfers
=========

Ingress
-------

A record is transferred in a pclk cycle in which ``pN_rx_valid`` and
``pN_rx_ready`` are both high at the pins. In a cycle with ``pN_rx_valid``
high and ``pN_rx_ready`` low nothing happens. No credit is spent, nothing is
counted, and the sender keeps the record.

``pN_rx_ready`` is high while the write side of the ingress FIFO is running,
which requires the core to be ready and no flush to be in progress. It falls
at the first pclk edge after either reset pin falls and rises again when the
port is back in service.

Credits
-------

The sender starts with no credits after ``pclk_rst_n``, gains one for each
cycle with ``pN_rx_credit`` high and spends one for each transfer. Every
transferred record spends a credit, including idle records and records that
are later dropped.

* The block counts the credits that the sender holds (0 to 16). A transfer
  is judged only against credits whose ``pN_rx_credit`` pulse has reached the
  pins by the transfer's cycle. A credit pulse in the same cycle as a transfer
  counts before it. Only ``pclk_rst_n`` clears this count.
* The block pulses ``pN_rx_credit`` for one cycle per credit, at most once per
  cycle, while ``pN_rx_ready`` is high and the held credits plus the FIFO
  occupancy are below 16. The held credits and the FIFO occupancy together
  therefore never exceed 16, and a sender that obeys the credits cannot overrun the
  FIFO.
* After ``pclk_rst_n`` the block returns 16 credits. After ``cclk_rst_n``
  alone it returns 16 minus the credits that the sender still holds.
* A transfer while the sender holds no credit (by the count of the block) is
  dropped and counted in ``no_credit_dropped`` of the port. The count of held
  credits stays at zero.
* A record transferred at the first pclk edge after ``cclk_rst_n`` falls is
  discarded, and its credit counts as spent. The credit rule returns it after
  the flush, so the count of held credits stays exact.

Inside the block a credit comes back at most 8 pclk cycles after the record
was taken, while the staging buffer of its bank has room. A sender whose own
path from ``pN_rx_credit`` to the next record at ``pN_rx_valid`` takes at
most 8 pclk cycles can send one record per pclk cycle while the staging
buffers of the banks that it sends to have room. With uniformly random
counter IDs at full rate on all four ports, such a sender gets about 0.99
records per pclk cycle.

Egress
------

A firing record is transferred in a pclk cycle in which ``pN_fire_valid``
and ``pN_fire_ready`` are both high. While ``pN_fire_valid`` is high and
``pN_fire_ready`` is low, ``pN_fire_data`` and ``pN_fire_valid`` hold until
``pN_fire_ready`` rises. The egress register loads the next record when it
is empty or when the current record is accepted. A port with
``pN_fire_ready`` held high can therefore take one firing per pclk cycle.

The one exception is a reset. A firing waiting in the egress register is
withdrawn (``pN_fire_valid`` falls without a transfer) when the pclk side of
the queue flushes after ``cclk_rst_n``, and it is lost with the queue when
``pclk_rst_n`` is asserted.

Records
=======

Ingress record
--------------

=======  ==================  =====================================================================================
Bits     Field               Use
=======  ==================  =====================================================================================
[63:61]  Opcode              See the opcode table
[60:52]  Counter ID          Bank ``ID[1:0]``, row ``ID[8:2]``, register address ``ID[3:0]`` (``ID[8:4]`` ignored)
[51:48]  Mask or sub-opcode  Port mask of an arm (bit N for port N), or configuration sub-opcode
[47:0]   Operand             Increment, threshold, counter value or register data
=======  ==================  =====================================================================================

Fields that a record does not use are ignored.

.. table:: Opcodes

   ======  ==================  ==============================================================
   Opcode  Record              Handling
   ======  ==================  ==============================================================
   0       Idle                Discarded, not counted
   1       Success increment   Operand added to the success count
   2       Failure increment   Operand added to the failure count
   3       Arm                 Threshold from the operand, port mask from [51:48]
   4       Configuration       By sub-opcode on port 0, dropped and counted on ports 1 to 3 (section Registers)
   5 to 7  Reserved            Dropped and counted in ``reserved_dropped``
   ======  ==================  ==============================================================

.. list-table:: Configuration sub-opcodes (port 0)
   :header-rows: 1
   :widths: 12 20 14 54

   * - Sub-opcode
     - Record
     - Level
     - Effect
   * - 0
     - Counter write
     - counter
     - Success count set to operand[47:0], failure count set to 0. Fires at
       once if the event is armed and the value is at or above the
       threshold. A clear is a write of 0
   * - 1
     - Disarm
     - counter
     - Armed bit and mask cleared, threshold kept
   * - 2
     - Register read
     - block
     - Response with register ``ID[3:0]`` on the firing stream of port 0
   * - 3
     - Register write
     - block
     - Register ``ID[3:0]`` loaded with operand[23:0] if writable
   * - 4
     - Register read and clear (*Release 1.2*)
     - block
     - Response with register ``ID[3:0]`` on the firing stream of port 0, as
       a register read. For addresses 0 and 1 the register is loaded in the
       same cycle with the number of its drop events of that cycle. For
       addresses 2 to 15 it is a register read. Release 1.1: reserved, as 5
       to 15
   * - 5 to 15
     - Reserved
     - none
     - Dropped and counted in ``reserved_dropped``, on ports 1 to 3 also in
       ``config_dropped``

Firing record
-------------

=======  ==========  =====================================
Bits     Field       Value
=======  ==========  =====================================
[31:25]  Zero        0
[24:16]  Counter ID  Event that fired
[15:0]   Sequence    Global sequence number of the firing
=======  ==========  =====================================

Register response
-----------------

=======  =============  ==============================================
Bits     Field          Value
=======  =============  ==============================================
[31]     Response flag  1, which tells a response from a firing
[30:28]  Zero           0
[27:24]  Address        Register address of the read
[23:0]   Value          Register value, zero-extended
=======  =============  ==============================================

Operations
==========

The exact effect of each record on its event is given here. ``old`` is the
value before the record and ``sum`` the increment applied.

* Success increment. The new success count is ``(old + sum) mod 2^48``. The
  event crosses when it is armed, ``old < threshold`` and
  ``old + sum >= threshold``, with the sum taken without overflow.
* Failure increment. The operand is clamped to 0xFFFF, and the new failure
  count is ``min(old + operand, 0xFFFF)``. A failure increment never fires.
* Arm. The threshold is set to the operand. If the event is not armed the
  mask is set to the record mask, and if it is armed the record mask is ORed
  into it. The armed bit is set. If the success count is at or above the new
  threshold, the event fires at once.
* Counter write. The success count is set to the operand and the failure
  count to 0. If the event is armed and the operand is at or above the
  threshold, the event fires at once. Otherwise the arm word is unchanged.
* Disarm. The armed bit and the mask are cleared and the threshold is kept.
  The record does not fire.

A firing, by crossing or at once, goes to the ports in the mask and clears
the armed bit and the mask. The threshold is kept. Each firing takes the
next sequence number, modulo 2^16, also when its mask is zero and when it is
dropped during a port reset. The number restarts at 0 after ``cclk_rst_n``.
A port sees only the firings whose mask contains it, so the numbers it sees
increase with gaps.

Because arms and counter writes fire at once at or above the threshold,
the count of an armed event is always below its threshold. A merged
increment that wraps the count past 2^48 therefore gives exactly the result
of its records applied in order.

Registers
=========

The registers are in cclk and are reached by register read, register write
and register read and clear records on port 0.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 12 44

   * - Address
     - Name
     - Width
     - Access
     - Content
   * - 0
     - ``config_dropped``
     - 24
     - read, write, read and clear
     - Opcode 4 records seen on ports 1 to 3, saturating at 0xFFFFFF.
       Cleared by ``cclk_rst_n``
   * - 1
     - ``reserved_dropped``
     - 24
     - read, write, read and clear
     - Records with opcode 5 to 7, or opcode 4 with sub-opcode 5 to 15, on
       any port, saturating at 0xFFFFFF. Cleared by ``cclk_rst_n``.
       *Release 1.2*; release 1.1 also counted sub-opcode 4
   * - 2 to 5
     - ``no_credit_dropped`` for ports 0 to 3
     - 8
     - read
     - Transfers with no credit held, wrapping. Cleared by ``pclk_rst_n``
   * - 6
     - ``sequence``
     - 16
     - read
     - Sequence number of the next firing
   * - 7 to 15
     - none
     -
     - read
     - 0

On ports 1 to 3 an opcode 4 record with sub-opcode 5 to 15 counts in both
``config_dropped`` and ``reserved_dropped``, and one with sub-opcode 4 in
``config_dropped`` only (*Release 1.2*; in release 1.1 sub-opcode 4 counted
in both, as 5 to 15). Writes to addresses 2 to 15 are ignored, and a read and
clear of them clears nothing. A register read returns the value zero-extended to 24 bits. When
several drop events of one register fall in one cclk cycle, each is counted,
and a register can advance by up to 4 in a cycle.

``no_credit_dropped`` is counted in pclk as a Gray code and synchronized
into cclk. A read includes every transfer without credit made at least one
pclk cycle before the read itself was transferred. From the
assertion of ``pclk_rst_n`` until 4 cclk cycles after the count has been
cleared, a read of registers 2 to 5 may return any value, because the reset
changes the Gray count by more than one bit at once.

Order
=====

Records from one port to one counter take effect in the order sent. Records
to different counters, and records from different ports, may take effect in
either order. Every port receives its firings in the order of their sequence
numbers, which wrap at 2^16, and two ports that both receive two firings receive them in the same
order.

The outcomes where requests meet are given below.

Same counter, several ports, one cycle
--------------------------------------

When the staging heads of several ports hold increments to one counter, and
the head chosen by rotating priority is an increment, the increments are
merged into one update. The result is the same as the records applied one
after another in any order. The event crosses at most once, and the update
gives at most one firing with one sequence number. Increments from all four
ports to one counter are taken at the full port rate. When the chosen head is
an arm, a counter write or a disarm, it is issued alone and the increments
follow in later cycles. Between an increment and another kind of record on
the same counter from another port the order is free.

Same counter, one port, back to back
------------------------------------

Records from one port to one counter are applied in order, one per cycle,
with the same result as applied one after another. Two consecutive increments
that both reach the threshold give one firing. The increment after a firing
does not fire again until the event is armed again.

Arm and increment from different ports
--------------------------------------

An arm and an increment to one event from different ports take effect in
either order, and the outcome is that of the order taken. In the example
below the event is armed by port 1 (mask 0010) with threshold 10 and count 9.
Port 0 arms it with threshold 10 (mask 0001), and port 2 sends an increment
of 1 at the same time.

=================  ========================================================================
Order taken        Outcome
=================  ========================================================================
Arm, increment     Mask 0011. The increment crosses, and one firing goes to ports 0 and 1
Increment, arm     The increment crosses and a firing goes to port 1. The arm finds the
                   count at the threshold and fires at once to port 0, with the next
                   sequence number
=================  ========================================================================

Both outcomes are correct. In both, each port in the union of the masks
receives one firing. When the event is not armed before, both orders give the
same single firing.

Two arms from different ports
-----------------------------

Two arms of one event take effect in either order. The threshold of the arm
taken last stays. If the first arm did not fire at once, the mask becomes the
union of both masks.

Configuration and updates
-------------------------

A counter write or a disarm on port 0 is applied in order with the records of
port 0 to the same counter. Against records of other ports to that counter
the order is free. A counter write taken last leaves the written value, and
a counter write taken first leaves the value plus the later increments. A
counter write at or above the threshold of an armed event fires at once, so
an increment taken after it does not fire. A disarm taken before a crossing
prevents the firing, and a disarm taken after it has no further effect.

Register read, register write and register read and clear records wait at
the head of the port 0 FIFO until the staging buffers of port 0 are empty. The earlier records of port 0 have
then been issued to the banks, but their updates and firings may still be in
the pipeline.

Register reads and firings
--------------------------

A response appears on the firing stream of port 0 between two firings, at a
position chosen by the block. Responses come in the order of their reads; a
read and clear is a read here, and its response has the register response
format. For
a read of ``sequence`` that returns V, the firings stamped before the read
(the last of them with number V - 1) come ahead of the response on port 0.
Firings with numbers V and later may come before or after it. A response
taken while the firings are being dropped during a port reset is dropped
too.

Register writes and drop counts
-------------------------------

When a write to ``config_dropped`` or ``reserved_dropped`` meets drop events
of the same register in one cclk cycle, the write takes effect and the drops
of that cycle are not counted. This rule is unchanged in release 1.2. Use a
read and clear to clear a drop count without loss.

Register read and clear and drop counts
---------------------------------------

*Release 1.2*; release 1.1 had no such record. A read and clear of
``config_dropped`` or ``reserved_dropped`` takes effect in one cclk cycle,
the request's cycle:

* Its response carries the value of the register before that cycle.
* In that cycle the register is loaded with the number of its drop events
  of that cycle, and not with 0: 0 to 3 for ``config_dropped``, whose events
  come from ports 1 to 3 only, and 0 to 4 for ``reserved_dropped``.

Every drop event is therefore counted exactly once. Since the last
``cclk_rst_n`` or register write of a register, the sum of the values of all
its read and clear responses and its present value equals the number of its
drop events, up to saturation and as long as no response is lost to a port
reset. A saturated register returns 0xFFFFFF, and its count above that value
is lost.

A drop event reaches the register two cclk cycles after the dropped record
leaves the head of its FIFO. A port 0 record dropped directly ahead of a
read and clear, with the read and clear taken from the head in the next
cycle, lands in the request's own cycle: it is not in the response and
stays in the register after the clear. When the read and clear waits at
the head (for the staging buffers or for an earlier response), the drop
lands before the request's cycle and is in its response. The drops of
ports 1 to 3 are asynchronous to port 0, and either case can meet them. A
register read returns the value before its cycle in the same way.

Different counters in one bank
------------------------------

A bank takes one operation per cycle. Heads of different ports to different
counters of one bank are taken in rotating priority, and their order is
free.

Firing queue back-pressure
--------------------------

A port that holds ``pN_fire_ready`` low keeps its current firing on the pins.
When its queue lacks space, the sequencer stops for all ports together, so
the common order is kept. The other ports receive what their queues already
hold and then wait. The collector fills, the crossbar stops issuing, and the
staging buffers and ingress FIFOs fill until credits stop. No record and no
firing is lost. When ``pN_fire_ready`` rises, the block resumes in the same
order. Register responses wait in the same way.

Resets
======

.. table:: State after each reset

   ========================================  ====================  ====================  ============
   State                                     ``cclk_rst_n`` alone  ``pclk_rst_n`` alone  Both
   ========================================  ====================  ====================  ============
   Counts, thresholds, masks                 Cleared to 0          Kept                  Cleared to 0
   Sequence number                           0                     Kept                  0
   Records in ingress FIFOs                  Lost                  Lost                  Lost
   Records in staging and pipeline           Lost                  Kept and processed    Lost
   Firings in queues and in flight           Lost                  Lost                  Lost
   Held credits                              Kept                  Cleared               Cleared
   Credits returned                          16 minus held         16                    16
   ``config_dropped``, ``reserved_dropped``  Cleared               Kept                  Cleared
   ``no_credit_dropped``                     Kept                  Cleared               Cleared
   ========================================  ====================  ====================  ============

A port reset loses every firing and response that has not been transferred
at the pins when ``pclk_rst_n`` is asserted, and every one stamped until the
cclk sides of all four firing queues are running again, for all ports alike.
A read and clear whose response is lost in this way has still cleared its
register, and the counts that the response carried are lost (*Release
1.2*). A read and clear that is still in the ingress FIFO when
``pclk_rst_n`` is asserted is lost with the FIFO and clears nothing. The
pins do not tell the two cases apart.
A crossing in this time still clears the armed bit and takes its sequence
number, so its firing is lost and all ports see the same gap.

After ``cclk_rst_n`` the block clears both RAMs of each bank in 128 cclk
cycles before the ports return to service. After ``pclk_rst_n`` alone the
ports return to service once the FIFO flush handshake has finished. Each
reset pin must be held low for at least the minimum length given in the
Niwot-TOC specification, section Resets and crossings. The outcomes above
hold for resets of that length or longer, in either order and overlapping in
any way.

A port is back in service when ``pN_rx_ready`` rises, and no
``pN_rx_credit`` comes before it. The table gives, for every port, the
least and the greatest time from the rise of a reset pin, counted in rising
pclk edges after it. ``pN_rx_ready`` rises at an edge between the two and
is low before it. The first ``pN_rx_credit`` rises at the same edge, unless
the sender still holds all 16 credits. The greatest time takes every
synchronizer on the way one edge late and each crossing between the clocks
at its worst phase, with both clocks running. The steps behind both are
given in the Niwot-TOC specification, section Return to service.

.. list-table:: Time to service after a reset
   :header-rows: 1
   :widths: 20 36 22 22

   * - Reset
     - Least time to ``pN_rx_ready`` and the first ``pN_rx_credit``
     - Least at 941.18 ps and 1280 ps
     - Greatest at 941.18 ps and 1280 ps
   * - ``pclk_rst_n`` alone
     - 12 pclk edges
     - 12 pclk edges
     - 15 pclk edges
   * - ``cclk_rst_n`` alone
     - The fourth pclk edge after 134 cclk periods
     - 102 pclk edges
     - 105 pclk edges
   * - Both together
     - The later of the two
     - 102 pclk edges
     - 105 pclk edges

After ``pclk_rst_n`` alone, ``pN_fire_valid`` can rise from the 11th pclk
edge after the release, before ``pN_rx_ready``.

The block ends the flush of a port reset only after the cclk side has
answered it. A port reset applied while the cclk tree is stopped, as in a
capture of the pclk domain, therefore keeps ``pN_rx_ready`` and
``pN_rx_credit`` low through any number of pclk pulses until cclk runs
again.

Transfers during reset
----------------------

No port accepts or sends a transfer while the logic behind it is in reset.

* ``pN_rx_ready``, ``pN_rx_credit`` and ``pN_fire_valid`` fall at the first
  pclk edge after ``pclk_rst_n`` falls and stay low while it is asserted, and
  the port inputs are ignored from that edge on. A firing taken at that edge
  has been delivered, and a record offered there is not taken.
* ``pN_rx_ready`` and ``pN_rx_credit`` also fall at the first pclk edge
  after ``cclk_rst_n`` falls, and stay low until the port is back in
  service. A record transferred at that edge, which the pins still show as a
  transfer, is discarded (section Credits). Records offered later wait at
  the sender and are applied after the reset.
* The pclk side of each firing queue learns of ``cclk_rst_n`` through the
  FIFO handshake, and ``pN_fire_valid`` falls within 6 pclk cycles after
  ``cclk_rst_n`` falls. A firing transferred before then has been delivered.
* A record offered while ``pN_rx_ready`` is low is not taken, spends no
  credit and is not counted.
* The first pclk edge after a reset pin falls is the first edge that comes
  at least the reset's delay to the port registers after the fall. That
  delay runs through the clear pins of the reset synchronizers and is up to
  0.94 ns at SS after ``cclk_rst_n`` and 0.51 ns after ``pclk_rst_n`` in the
  layout of release 1.3, so an edge within it can still show the old values
  and the edge after it never does.
* In the first cycles after either reset ends, ``pN_rx_ready`` is still low,
  and an offered record is not taken. The first transfer takes place in the
  first cycle with ``pN_rx_ready`` high in which the sender holds a credit.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Figure
     - Definition
     - Target
   * - ``update_rate``
     - Updates per cclk cycle, with traffic spread over the four banks (port
       p to bank p) and a standing backlog, over at least 4,000 cclk cycles
     - at least 4.00
   * - ``fire_rate``
     - Firings per pclk cycle per port, with four-port masks and
       ``pN_fire_ready`` held high
     - at least 1.00
   * - ``fire_latency``
     - Largest time from completion to firing without contention, in cclk
       cycles, with the FIFO crossings excluded
     - at most 11

The testbench prints each figure as a line ``FIGURE update_rate X.XX``,
``FIGURE fire_rate X.XX`` or ``FIGURE fire_latency N``. The ports supply at
most 2.94 records per cclk cycle, and the capacity run alone may run pclk
faster than its period to keep the backlog standing.

.. table:: Testbench runs

   ======================  ===========================================================================
   Run                     Content
   ======================  ===========================================================================
   ``+test=workload``      Sustained mixed workload at the constraint periods, also the activity for power
   ``+test=capacity``      ``update_rate``
   ``+test=fire_rate``     ``fire_rate``
   ``+test=latency``       ``fire_latency``
   ``+test=random``        Uniformly random IDs at full port rate, no credit stall beyond the round trip
   ``+test=merge``         Same-cycle merges with carry and saturation cases, merged against unmerged
   ``+test=forward``       Same-row updates at distances 1 to 5, arms before and after, crossing clear
   ``+test=arm``           Re-arm by another port after a firing, fire at once, disarm, counter write
   ``+test=reset_core``    ``cclk_rst_n`` alone in mid-traffic, at the minimum length, in each cycle of a
                           transfer between clocks, with an access in the first cycle after, and with cclk
                           captures during the memory clear; in release 1.3 also 40 core resets while
                           every port sends in every cycle, at phases swept over a pclk cycle
   ``+test=reset_port``    ``pclk_rst_n`` alone, the same cases, and once with the cclk tree stopped
   ``+test=reset_both``    Both resets together from a random start state, at the minimum length
   ``+test=errors``        Configuration on ports 1 to 3, reserved opcodes, no-credit drops, register
                           read and write, firing queue back-pressure; in release 1.2 also register
                           read and clear against 0 to 4 drop events of its cycle; in release 1.3 also
                           transfers in the cycle before a credit pulse and in the pulse's own cycle
   ======================  ===========================================================================
