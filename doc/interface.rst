tlp_order Interface
===================

This document gives what you see at every port and register of tlp_order, fully enough to verify the
block from it. Where two requests can meet on one address or resource, it gives the outcome, or states
that the order is free. The design behind it, including the stamp and ordering rules, is in tlp_order
Specification.

Edges and cycles. Every port except the AHB-Lite group and the scan group belongs to clk_core. A
transfer is taken at a clk_core edge. Cycle k is the period that starts at edge k. The block registers
every input of the west and east edges at the pin's first flop and drives every output of those edges
from a flop.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. A budget is the part of the period
spent outside the block, from the neighbour's launching edge to the pin for an input, and from the pin
to the neighbour's capturing edge for an output. The block gets the rest of the period less the clock's
setup uncertainty. Every input is assumed driven by a BUFx4_ASAP7_75t_L and every output to drive 5 fF,
which is an abutted neighbour. The requirements give neither, so these are the block's own choice.

West edge, to the link layer (123 pins, 0.5 ns in and out, 0.71 ns left to the block):

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``ing_valid[1:0]``
     - in
     - 2
     - lane valid, ``ing_valid[1]`` only with ``ing_valid[0]``
   * - ``ing_desc0[51:0]``
     - in
     - 52
     - lane 0 descriptor, older than lane 1
   * - ``ing_desc1[51:0]``
     - in
     - 52
     - lane 1 descriptor
   * - ``ing_ready``
     - out
     - 1
     - high exactly while the ingress logic is out of reset
   * - ``ing_cr_count[15:0]``
     - out
     - 16
     - bits 2q+1 to 2q give the header credits of queue q returned in this cycle, 0 to 3

East edge, to the switch core (147 pins, 0.625 ns in and out, 0.585 ns left to the block):

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``egr_valid[1:0]``
     - out
     - 2
     - grant valid per lane, ``egr_valid[1]`` only with ``egr_valid[0]``
   * - ``egr_lane0[63:0]``
     - out
     - 64
     - ``{stamp[11:0], descriptor[51:0]}`` of the grant on lane 0, taken by the switch core ahead of
       lane 1
   * - ``egr_lane1[63:0]``
     - out
     - 64
     - the same for lane 1
   * - ``egr_cu_valid``
     - in
     - 1
     - credit update valid
   * - ``egr_cu_pool[2:0]``
     - in
     - 3
     - pool number, equal to the queue number
   * - ``egr_cu_hdr[3:0]``
     - in
     - 4
     - header credits added, 0 to 15
   * - ``egr_cu_data[7:0]``
     - in
     - 8
     - data credits added in 16-byte units, 0 to 255
   * - ``egr_cu_ready``
     - out
     - 1
     - high exactly while the credit pools are out of reset

North edge (114 pins):

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 24 34

   * - Signal
     - Dir
     - Bits
     - Budget
     - Meaning
   * - ``hclk``
     - in
     - 1
     - clock
     - AHB-Lite clock, 4 ns, asynchronous to clk_core; any period from 2.1 to 16 clk_core periods
   * - ``hresetn``
     - in
     - 1
     - 1.8 ns
     - AHB-Lite reset, low active, at least 2 hclk cycles low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 59
     - 1.8 ns, 2.08 ns left to the block
     - AHB-Lite slave inputs, ``hburst`` and ``hprot`` ignored
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - 1.8 ns
     - AHB-Lite slave outputs, from flops
   * - ``clk_core``
     - in
     - 1
     - clock
     - core clock, 1.111 ns (900 MHz; releases 1.0 and 1.1: 1.25 ns)
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous, path bounded by one clk_core period
     - core reset, low active
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - 9
     - 1.8 ns in shift
     - scan enable and chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - 1.8 ns in shift
     - chain outputs, driven to 0 by the RTL and by the chains after stitching

In shift mode both clocks run at 10 ns with ``scan_en`` high, and ``rst_core_n`` and ``hresetn`` are held
high.

Ingress
-------

A beat is taken at a clk_core edge when ``ing_ready`` and ``ing_valid[0]`` are both high. Lane 1 is taken
in the same beat when ``ing_valid[1]`` is high too. With ``ing_valid[0]`` low nothing is taken. Lane 0 is
older than lane 1. There is no other back-pressure, since ``ing_ready`` is low only in reset.

The block classifies each lane by its type code and vc bit, stamps it as tlp_order Specification,
section Stamps and hold-back, describes, and enqueues it. A lane is dropped at classification when its
type is reserved (codes 10 to 15) or when its queue already counts 128 entries. The count includes the
headers of the queue classified ahead of this one, lane 0 of the same beat among them, and still
includes entries that left the queue in the cycle of the classification or the cycle before. A link
layer that keeps its credits never meets this, since a returned credit reaches it two cycles after its
entry left. A dropped lane takes no stamp, no ID-table count and no
credit, sets its ERROR bit and increments COUNTERS 40. The other lane of the beat is handled as if the
dropped lane had not been there.

The link layer starts with 128 header credits for every queue after each core reset and sends a header
only as tlp_order Specification, section Link-layer sending rule, states. A header sent without credit is
a link-layer fault, which the full-queue drop catches once the queue is full.

Credit return
-------------

A queue owes a header credit for each entry that leaves it, by grant from the queue or by park. A
re-issue returns nothing, and a dropped header returns nothing. A credit earned by a grant or park in
cycle t goes out on ``ing_cr_count`` in the cycle that starts at edge t + 2, behind the credits that its
queue already owes, at up to 3 per cycle. The link layer adds the field's value to its credit for queue q
at every edge.

While the hold-back of a VC is set (STATUS bit 12 for VC0, bit 13 for VC1), its posted queue (0 or 3)
returns nothing and keeps counting what it owes. The hold-back is set and cleared by the span of the
VC's stamps, as tlp_order Specification, section Stamps and hold-back, defines it. The hold-back and its
STATUS bit follow the span one cycle later, and the posted returns on ``ing_cr_count`` stop and resume
one cycle after that. Once resumed, they go out at up to 3 per cycle. The other queues are never held.

Grants
------

Grants are valid in the cycle that ``egr_valid`` shows them, and the switch core takes them at the next
edge. There is no back-pressure on the grant lanes. The switch core takes lane 0 ahead of lane 1, so the
egress order is by edge and then by lane.

The block grants a header only against credit in its pool. Pool q starts at zero after a core reset and
changes as follows:

- An update taken at edge k (``egr_cu_valid`` and ``egr_cu_ready`` high) is registered at k and added at
  edge k + 1.
- Each grant spends one header credit and the header's data credits (descriptor bits 28:20). A re-issued
  record spends its credit three cycles before its grant, and never twice.
- A park spends nothing.
- The pool's next value is its value plus the update less the spends of the cycle. A result above 255
  header credits or 4095 data credits is held at that limit and sets ERROR.pool_overflow.

No pool goes below zero, so over any stretch from a core reset the credits granted never exceed the
credits given, counted after saturation.

Grant order. For a header G granted ahead of an older header H (older by arrival at the ingress port),
the pair must be allowed by tlp_order Specification, section Ordering rules, with the ro and ido bits of
G and the CTRL enables that the core saw in G's grant cycle. A pass by ido means that the bucket of G's
ID is unlike that of H's ID. The block can hold a header longer than the rules require, never shorter.
Within each queue, headers leave in arrival order, except that a parked header of queue 0, 1, 3 or 4 is
overtaken by the headers of its queue that may pass it and comes back later in the order in which its
group parked. A header and an older posted write that holds it never leave in the same cycle.

Rate. When the pools have credit and no rule holds a head, the block takes two headers and grants two
per cycle indefinitely, including a stream of posted writes to one queue with a backlog in its banks.
While a queue takes two headers a cycle, its pool has credit, no rule holds its heads and no other queue
competes for the grant lanes, a header behind others of the queue is taken by the switch core no later
than one edge after the header two ahead of it in that queue, or at edge e + 4 of its own beat, whichever
is later.

A header that finds entries of its queue in the banks, or that would leave more than eight entries in the
queue's flops after the cycle's grants, goes through a bank and is taken three edges later than a header
written straight into the flops. One that meets the queue's last bank read in flight waits a cycle in the
bank's write registers and is taken one edge later. A queue fed one header a cycle behind a backlog stays
on the bank path, since it writes a bank entry in every cycle in which it fetches one, so its headers are
taken at e + 7 until the stream pauses. After a pause of one cycle they are taken at e + 5, and after two
they return to e + 4.

Registers
---------

The slave follows the AMBA 3 AHB-Lite Protocol Specification. A transfer is an address phase with
``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ. Responses are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - no transfer (``hsel`` low, or ``htrans`` IDLE or BUSY)
     - OKAY without wait states
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not zero
     - ERROR, nothing written
   * - address outside the map
     - ERROR, nothing written
   * - write to any register but CTRL
     - ERROR, nothing written
   * - read or write of CTRL
     - OKAY without wait states
   * - read of STATUS, ERROR or a counter while the slave sees the core out of reset
     - OKAY after wait states, with the value the core captured
   * - read of STATUS, ERROR or a counter while the slave sees the core in reset, which includes the
       cycles after power-up and after each core reset until the release has passed the slave's
       synchronizer
     - ERROR
   * - read of STATUS, ERROR or a counter during which the slave sees the core enter reset before it
       sees the acknowledge
     - ERROR after wait states

An ERROR response takes two cycles, the first with ``hreadyout`` low, as AHB-Lite requires. ``hrdata``
is 0 after ``hresetn`` and keeps the last data read at other times. It is valid in the cycle in which a
read ends with OKAY.

.. list-table:: CTRL, address 0x000, hclk domain, read and write, reset value 0x0000_0007
   :header-rows: 1
   :widths: 12 16 10 62

   * - Bits
     - Name
     - Reset
     - Effect in the core
   * - 0
     - ro_en
     - 1
     - the ro bit relaxes ordering
   * - 1
     - ido_en
     - 1
     - the ido bit relaxes ordering
   * - 2
     - park_en
     - 1
     - heads may park, parked records are re-issued whatever its value
   * - 3
     - cnt_clear
     - 0
     - every counter is held at 0 while the core sees it set
   * - 4
     - err_clear
     - 0
     - ERROR is held at 0 while the core sees it set
   * - 31:5
     -
     - 0
     - read as 0, written value ignored

A write to CTRL is seen by a read of CTRL in the next transfer.

When CTRL acts in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL changes at one hclk edge, the CTRL edge. For a write it is the edge that ends the write's data
phase, one hclk cycle after the edge that took its address phase, since CTRL transfers have no wait
states. For ``hresetn`` it is the first hclk edge at which ``hresetn`` is low: CTRL holds 0x0000_0007
from that edge while ``hresetn`` stays low. A CTRL access answered with ERROR writes nothing.

Each bit reaches the core through its own two-stage synchronizer. Call e1 the first clk_core edge after
the CTRL edge, e2 the next and so on. The core acts on the old value in the cycles that start up to e1
and on the new value in the cycles that start at e3 and later. In the cycle that starts at e2 it acts on
either, depending on the phase of the two clocks and on the delay of the crossing, which may be up to
one clk_core period. Bits that change at one CTRL edge may therefore act one cycle apart, in either
order. At the ports this gives:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Bit
     - Old value only
     - Either value
     - New value only
   * - ro_en, ido_en
     - grants on ``egr_*`` from edges up to e2
     - grants on ``egr_*`` from e3
     - grants on ``egr_*`` from e4 and later
   * - park_en
     - parks decided in cycles that start up to e1
     - parks decided in the cycle that starts at e2
     - parks decided in cycles that start at e3 and later
   * - cnt_clear, err_clear
     - counters and ERROR as up to e1
     - held at 0, or not, in the cycle that starts at e2
     - held at 0 while the bit is set, from the cycle that starts at e3

In time, the core acts on a CTRL write at the earliest one hclk cycle and more than one clk_core cycle
after the write's address phase, and at the latest one hclk cycle and 3 clk_core cycles after it. The
grants on ``egr_*`` follow the new value at the latest one hclk cycle and 4 clk_core cycles after the
address phase. For ``hresetn`` the same times count from the last hclk edge before it falls, since its
CTRL edge is the next one. Over the specified hclk periods of 2.1 to 16 clk_core periods, the latest
point is 5.1 to 19 clk_core cycles after the address phase in the core, and 6.1 to 20 at the ports.
Software that needs a setting in force before some traffic waits that long after the write, or reads
CTRL back and then waits 4 clk_core cycles.

.. list-table:: STATUS, address 0x004, clk_core domain, read only
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 7:0
     - bit q is set from edge e + 2 of the header written into empty queue q, where e is the edge at
       which its ingress beat is taken, until the end of the cycle in which the queue's last entry is
       granted or parks. A header between classification and its write into the queue does not set it.
   * - 11:8
     - bit 8 + g is set while scoreboard group g holds a record (groups of queues 0, 1, 3, 4)
   * - 12
     - hold-back of VC0 is set
   * - 13
     - hold-back of VC1 is set
   * - 16
     - the core is out of reset, always 1 when a read succeeds
   * - others
     - 0

.. list-table:: ERROR, address 0x008, clk_core domain, read only, sticky
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Set by
   * - 0
     - full_drop
     - a header dropped because its queue was full
   * - 1
     - bad_type
     - a header of a reserved type
   * - 2
     - pool_overflow
     - a pool result above its limit
   * - 31:3
     -
     - 0

ERROR is cleared by a core reset and held at 0 while the core sees CTRL.err_clear set. A bit shows its
event no later than 3 clk_core edges after the cycle of the event, as the counters do. For a drop that
is stage C, as for the counters below, and for a pool overflow it is the cycle whose pool result passes
the limit.

COUNTERS n, at address 0x100 + 4n, are 32-bit, read only, clk_core domain, cleared by a core reset and
wrapping from 0xFFFF_FFFF to 0:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - n
     - Counts
   * - 4q
     - headers enqueued into queue q, dropped headers excluded
   * - 4q + 1
     - headers of queue q granted on the lanes, re-issued records included, each counted once in its
       grant cycle and not when it parks
   * - 4q + 2
     - cycles in which window entry 0 of queue q is valid, its pool holds a header credit and its data
       credits, and an ordering rule holds it
   * - 4q + 3
     - cycles in which window entry 0 of queue q is valid and its pool lacks a header credit or its data
       credits, parking cycles included
   * - 32 + g
     - parks into group g (queues 0, 1, 3, 4)
   * - 36 + g
     - re-issued records of group g, each counted in its grant cycle
   * - 40
     - dropped headers, both causes

A counter shows an event no later than 3 clk_core edges after the cycle of the event. The cycle of an
event is that of its stage, with the stages named as in tlp_order Specification, section Pipeline. It is
stage C for a drop (the cycle that starts at the beat's edge e), stage Q for an enqueue (the cycle that
starts at e + 1), and the arbitration cycle, stage A, for a grant, park, re-issue or held cycle.

Timing relations
----------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Relation
     - Figure
   * - a header taken at edge e into an empty queue, with credit and no ordering hold, is shown on
       ``egr_valid`` from edge e + 3 and taken by the switch core at edge
     - e + 4
   * - limit of the same latency
     - e + 6
   * - the credit of an entry that leaves by grant or park in cycle t appears on ``ing_cr_count`` at the
       earliest (section Credit return) in the cycle that starts at edge
     - t + 2, at which the switch core takes a grant of cycle t
   * - an update taken at edge k can pay for a grant that the switch core takes at edge
     - k + 3 or later
   * - a record parked in the cycle in which its entry left the queue, p, is taken by the switch core
       at edge
     - p + 7 or later
   * - a CTRL bit that changes at an hclk edge, by a write or by ``hresetn``, acts in the core from
     - the second or third clk_core edge after it (section When CTRL acts in the core)
   * - wait states of a read of STATUS, ERROR or a counter that finds no request open, back-to-back
       reads included
     - 3 or 4
   * - a read of STATUS, ERROR or a counter ends within, after its address phase, including the first
       read after ``hresetn`` or an abort
     - 16 hclk cycles
   * - ``ing_ready`` and ``egr_cu_ready`` go low together after ``rst_core_n`` falls, and high together
       after it rises, at one clk_core edge (the fifth, or the sixth when the synchronizer's first stage
       resolves late), within
     - 7 clk_core edges

Meeting cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two headers for one queue in one beat
     - both enter, lane 0 ahead, each stamped in lane order, the enqueue counter adds 2
   * - two headers for one queue in one beat with 127 entries counted
     - lane 0 enters, lane 1 is dropped as for a full queue
   * - a header for a full queue
     - dropped with no stamp and no credit, ERROR.full_drop set, COUNTERS 40 incremented
   * - a reserved type in lane 0 and a valid header in lane 1
     - lane 0 dropped with ERROR.bad_type, lane 1 handled and stamped as if alone
   * - ``ing_valid`` of 2'b10
     - nothing taken
   * - a posted header in lane 0 and a non-posted header of its VC in lane 1
     - the non-posted header is younger and waits for the write unless a rule lets it pass
   * - a non-posted header in lane 0 and a posted header of its VC in lane 1
     - the posted header is younger, and each may leave first
   * - entry 0 of a queue parks and entry 1 is granted in one cycle
     - two credits owed, both returned like any other
   * - posted credits owed while the hold-back is set
     - kept, and returned at up to 3 per cycle after it clears, never lost
   * - a credit update in the grant cycle of its pool
     - both apply, the grant decision uses the pool before the update
   * - an update that would take a pool past its limit
     - the result of the cycle, with its spends, is held at the limit and ERROR.pool_overflow is set,
       the excess is lost
   * - an update offered while ``egr_cu_ready`` is low
     - not taken
   * - both entries of a queue eligible with credit for one
     - entry 0 alone is granted
   * - two park candidates in one cycle
     - one parks by rotating priority, the other stays at its head
   * - a park and grants in one cycle
     - at most one park, and grants of every queue go on, the parking queue's entry 1 only as its rules
       allow
   * - a re-issue selection and a head of the same pool in one cycle
     - no grant or park of that pool in the selection cycle
   * - a re-issued record on lane 0 and a head of the same pool in one cycle
     - both granted, the head on lane 1, since the record's credit was taken at selection
   * - a re-issue and two eligible heads in one cycle
     - the record on lane 0, one head on lane 1
   * - a posted write granted and a younger header that it holds
     - the younger header leaves in a later cycle
   * - a re-issued record and a head that it holds
     - the head leaves after the record's grant cycle
   * - an AHB write of CTRL that sets cnt_clear
     - every counter reads 0 from the edge at which the core sees the bit, events until the core sees it
       cleared are lost, and a read captured in between returns 0
   * - a counter read while its counter increments
     - returns the value at the capture edge, one clk_core edge after the core sees the request, so any
       value that the counter held between the address phase and the end of the read is correct
   * - an error event while the core sees err_clear set
     - lost
   * - a read of STATUS, ERROR or a counter during a core reset
     - ERROR
   * - a core reset that starts during such a read
     - ERROR if the slave sees the reset before the acknowledge, else OKAY with the captured value
   * - a read of CTRL during a core reset
     - OKAY
   * - ``hresetn`` during a read
     - the transfer is abandoned without a response. The core still answers the cut request, and the
       first core-domain read afterwards waits until that answer has arrived, whatever the length of
       ``hresetn``
   * - CTRL bits written together
     - each acts from its own clk_core edge, which may differ by one cycle in either order
   * - ro_en or ido_en cleared while traffic runs
     - headers granted before the core sees the change stay granted, later passes use the new value
   * - park_en cleared with records parked
     - no new parks, parked records are re-issued as before

Reset behaviour at the ports
----------------------------

The minimum lengths of both resets are given in tlp_order Specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - ``rst_core_n`` low
     - ``hresetn`` low
   * - ``ing_ready``
     - low, beats taken before it fell are discarded
     - unaffected
   * - ``ing_cr_count``
     - 0, and the owed credits are discarded
     - unaffected
   * - ``egr_valid``
     - 0, grants not yet driven are discarded
     - unaffected
   * - ``egr_cu_ready``
     - low, and the pools hold 0
     - unaffected
   * - ``hreadyout``, ``hresp``
     - core-domain reads answer ERROR
     - 1 and 0
   * - ``hrdata``
     - unaffected
     - 0
   * - CTRL
     - unaffected, and the core takes its current value when it leaves reset
     - returns to 0x0000_0007, which the core takes through its synchronizers

After ``rst_core_n`` rises, the first beat can be taken at the first edge with ``ing_ready`` high, and the
first update at the first edge with ``egr_cu_ready`` high. Core-domain reads answer ERROR until the slave
sees the core out of reset, so software polls STATUS until a read answers OKAY. After ``hresetn`` rises, the first transfer is
served. The link layer and the switch core are reset with the core, and the link layer then holds 128
header credits for every queue.
