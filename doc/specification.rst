tlp_order Specification
=======================

tlp_order is the TLP ordering engine of one x16 port of a ten-port PCIe 6.x switch. It takes up to two
52-bit header descriptors per cycle from the link layer on the west edge, stamps each with its place in
the arrival order, queues it by type and virtual channel (VC), and grants up to two per cycle to the
central switch core on the east edge. A header that the PCIe ordering rules do not let pass an older one
is held until it may go. The block is one flat level on ASAP7 with a seven-layer stack (M1 to M7), runs
clk_core at 900 MHz (1.111 ns) at SS (0.63 V, 100 C) and holds 18 register-file macros. Releases 1.0 and 1.1
ran clk_core at 800 MHz (1.25 ns); release 2.0 is the 900 MHz speed grade of release 1.1, with the same
ports, pins, outline and cycle behaviour, and release 2.1 is release 2.0 with spare cells and a metal-only ECO
stage.

This document describes the design and derives its sizes and margins. What you see at every port and
register, with the outcome wherever two requests meet, is in tlp_order Interface. How to place the block
in the chip is in tlp_order Integration Notes.

Function
--------

A header travels through five stages. The ingress register takes both lanes of a beat. The classifier
finds the queue from the type and the VC, folds the ID into a bucket, gives the header its stamp and
counts a posted header in the ID tables of its VC. The header is then written into its queue. Each cycle
the arbiter looks at the first two entries of all eight queues, applies the ordering rules and the
egress credits, and puts up to two headers on the grant lanes, from where the egress registers drive the
switch core.

Two side paths serve heads that cannot go yet. A posted or non-posted head that may pass its ordering
check and has a header credit, but too little data credit, is parked in the scoreboard so that the
headers behind it can move. It is re-issued when its pool can pay. The header credits that the link
layer spends are returned as entries leave their queues.

The block keeps the rate of two headers in and two out per cycle whenever credit allows and no rule holds
a head. That is 1.6 G headers/s, enough for 64-byte writes at x16.

Descriptor and queue entry
--------------------------

The link layer delivers a 52-bit descriptor per lane.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 51:48
     - type code (table below)
   * - 47
     - vc, ignored for UIO
   * - 46
     - ro, relaxed ordering
   * - 45
     - ido, ID-based ordering
   * - 44:29
     - id, the Requester ID of a request or the Completer ID of a completion
   * - 28:20
     - data credits in 16-byte units, 0 to 256
   * - 19:0
     - header and payload buffer pointers, carried unchanged

.. list-table::
   :header-rows: 1
   :widths: 12 40 20 28

   * - Code
     - TLP
     - Class
     - Queue
   * - 0
     - memory write
     - posted
     - 0 + 3 x vc
   * - 1
     - message
     - posted
     - 0 + 3 x vc
   * - 2
     - memory read
     - non-posted
     - 1 + 3 x vc
   * - 3
     - I/O or configuration read
     - non-posted
     - 1 + 3 x vc
   * - 4
     - I/O or configuration write
     - non-posted
     - 1 + 3 x vc
   * - 5
     - atomic
     - non-posted
     - 1 + 3 x vc
   * - 6
     - completion without data
     - completion
     - 2 + 3 x vc
   * - 7
     - completion with data
     - completion
     - 2 + 3 x vc
   * - 8
     - UIO request
     - UIO
     - 6
   * - 9
     - UIO completion
     - UIO
     - 7
   * - 10 to 15
     - reserved
     - dropped
     - none

The block takes the data credit field as it comes and does not check it against 256.

A queue entry, the first 64 bits of a scoreboard record and a grant lane all hold
``{stamp[11:0], descriptor[51:0]}``. The ID bucket of a header is the 5-bit fold
``id[4:0] ^ id[9:5] ^ id[14:10] ^ {4'b0, id[15]}``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - Queue
     - Holds
     - Credit pool
     - Scoreboard group (records)
   * - 0
     - VC0 posted
     - 0
     - 0 (0 to 7)
   * - 1
     - VC0 non-posted
     - 1
     - 1 (8 to 15)
   * - 2
     - VC0 completion
     - 2
     - none
   * - 3
     - VC1 posted
     - 3
     - 2 (16 to 23)
   * - 4
     - VC1 non-posted
     - 4
     - 3 (24 to 31)
   * - 5
     - VC1 completion
     - 5
     - none
   * - 6
     - UIO request
     - 6
     - none
   * - 7
     - UIO completion
     - 7
     - none

Pipeline
--------

Each stage ends in a register. The beat edge e is the clk_core edge at which the ingress register takes
a beat.

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - Stage
     - Work
     - Ends at edge
   * - I
     - ingress port register takes both lanes
     - e
   * - C
     - type decode, queue number, drop checks, ID bucket, stamp, ID-table increment
     - e + 1
   * - Q
     - routing by queue number, write into the window or staging, or into a bank's input registers
     - e + 2
   * - A
     - arbitration on the window entries, with pops, park, re-issue selection, pool, ID-table and
       pointer updates, and the egress register loaded with the grants
     - e + 3
   * - E
     - egress register drives the grant lanes, and the switch core takes them
     - e + 4

A header that enters an empty queue with credit and no ordering hold is therefore arbitrated in the
cycle that starts at e + 2, ``egr_valid`` shows it from edge e + 3, and the switch core takes it at edge
e + 4. The testbench measures this latency from the beat edge to the edge at which the switch core takes
the grant, and finds 4 cycles for every probe. Routed timing closes without a register on the grant
lanes, so the block has none.

The loop of the design is stage A. Every grant changes the next cycle's heads, pools and tables, so the
pass or hold decision for all sixteen heads, the choice of up to two grants and the update of pointers,
pools and tables are made in one cycle. The arbiter compares stamps and credits within the cycle, straight
from registers: the window entries, the pools and the scoreboard's registered head values. The following
are prepared a cycle ahead so that the loop only selects among them:

- per scoreboard group, the data credits of the head record and, for the posted groups, its stamp,
  loaded from the next head slot, or from the entry parking now when the group is empty
- per group, the re-issue readiness (head record written and no record of the group in flight)
- the ID tables' zero flags
- per queue, the next window and staging state for each pop count (0, 1, 2), selected by the late pop
  count
- per pool, the result of every spend option with its update and saturation, selected by the one-hot
  spend

Queues
------

Each queue has two fakeregfile_64x64 banks (bank 0 even entries, bank 1 odd entries, 64 each) and a flop
part of eight entries. The flop part is a window of ``HEAD_DEPTH`` fixed registers, entry 0 being the
oldest, followed by a staging buffer of ``8 - HEAD_DEPTH`` entries. The arbiter reads window entries 0
and 1 straight from their flops.

Writes. Each header of a beat that reaches stage Q is stored by one of three rules, judged for the
beat as a whole from registered state and the number of entries that the queue grants or parks in the
same cycle:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Storage
   * - both banks empty, no bank read between its address register and its data, no header waiting in
       the bank write-data registers, and a flop slot free for every header of the beat
     - straight into the flop part (window or staging) at the end of the cycle
   * - both banks empty and a flop slot free for every header, but a bank read between its address
       register and its data, or a header waiting
     - into the bank write-data registers for one cycle, then into the flop part behind the read's
       data, with no bank write
   * - any other case
     - into the bank that the write pointer's parity names, so the two headers of one beat go to
       different banks

A flop slot counts as taken while it holds an entry, or is reserved for a bank read in flight or for a
waiting header. Room is the registered count of free slots plus the entries that leave the flops in the
current cycle, since those slots are free at its end. The number that leave comes at the end of the
arbitration loop, so each rule is evaluated from registers for none, one and two leaving, and the number
picks the outcome in the last gate level before the registers, as it does for the window. Entries leave
strictly in order, flops first, then banks.

The middle rule answers a case that a search of the queue counts and the pipeline model both found. With
the rule first planned (flops while no entry
is in a bank or in flight, else a bank), a header that arrived while the queue's last bank entry was being
read went to a bank behind it. The queue then drained its flops, and window entry 0 stayed empty for two
cycles while an entry waited in the bank. In a posted queue a non-posted or completion head could then
pass that write. A search of the queue counts gave the same case. With the middle rule the late header
lands behind the read data, one cycle later than a direct write, and the flop part never empties while
the queue holds an entry.

Reads. In cycle t the queue decides whether to fetch one or two bank entries from the same room,
prepared for each number of entries leaving in t. The read address comes from the registered read
pointer alone, never from the arbitration. The read address and enable are registered at the end of t, the macro samples them at the end of t + 1, and the read data is valid in t + 2 and enters the
staging buffer, or the window directly, at the end of t + 2. An entry counts in its bank from the edge
that loads its write registers, and the macro writes it one edge later, so its first read reaches the
macro one edge after its write and never in the same cycle.

Every macro input comes from a register placed in the macro's pin channel (address, enable and data) and
the write masks are tied high, since every write is a whole entry. This keeps the hold buffers that the
macro inputs need at the fast corner out of the loop.

Why eight flop entries. A queue that drains a backlog from its banks must give two entries every cycle.
In cycle t the window holds the two entries granted in t, two earlier fetch decisions are still in
flight with four entries that arrive at the ends of t and t + 1, and the decision in t issues two more
reads. The drain therefore needs 2 + 4 + 2 = 8 flop slots with room counted after the grants of t. With
fewer the decision must skip cycles, the window runs dry between reads, and a single posted stream falls
to about half the rate.

The same count sets how a stream passes from the flops into the banks. A queue that holds seven entries
in its flops when its credit comes, and then takes two headers a cycle, keeps its stream in the flops,
since two leave in every cycle in which two arrive. A header reaches a bank only behind entries that are
already there, or when the flops would hold more than eight after the cycle's grants, and the fetch then
refills the window as fast as the grants empty it. The testbench checks two grants a cycle with streams
into every queue from every depth of 2 to 12 entries (tlp_order Interface, section Grants, gives the
bound). A stream of one header a cycle behind a backlog keeps writing one bank entry in every cycle in
which it fetches one, so it stays on the bank path, three cycles slower than a direct write, until it
pauses.

Window entry 0 is valid whenever the queue holds an entry, because a header is written to a bank only
behind flop entries or entries in flight, and the fetch keeps the flop part from running dry. An RTL
assertion checks this.

HEAD_DEPTH. The parameter sets how many of the eight flop entries are fixed window registers. You may set
2 (the default) or 3. The arbiter takes entries 0 and 1 of a queue, so with a depth of 1 the second entry
would wait in staging, a queue could give only one entry per cycle, and a stream of writes in one queue
would run at half the rate. A depth of 3 keeps the next entry in a fixed register, which shortens the
refill of entry 1 after two entries leave, at the cost of a wider shift. Both depths keep eight flop
entries.

A queue holds at most 128 entries, which is the credit that the link layer has for it. A header that
finds 128 entries already counted for its queue at classification is dropped there, as tlp_order
Interface describes.

Stamps and hold-back
--------------------

Each VC keeps a 12-bit posted sequence ``psn_next``, set to 0 by reset. Within a beat the lanes are
stamped in order, lane 0 first. A posted header (code 0 or 1) takes ``psn_next`` as its stamp and
increments it. Any other header of the VC takes ``psn_next`` as it stands at that header's turn, which is
the number that the next posted header will take. UIO headers take a 12-bit count of their own, shared
by queues 6 and 7 and also set to 0 by reset. Each UIO header that is not dropped takes the count as its
stamp and increments it, lane 0 first. The UIO stamp shows on the grant lanes but is never compared.
Dropped headers take no stamp.

A posted header P is older than a header H of the same VC exactly when ``(H.stamp - P.stamp) mod 4096``
lies in 1 to 2047. Stamps order a VC's headers against its posted writes only. Non-posted and completion
headers need no order among themselves beyond their queues, and no VC waits for another.

The comparison is exact while every live posted write of a VC lies less than 2048 numbers behind
``psn_next``. The span of a VC is ``(psn_next - oldest live posted stamp) mod 4096``, where the oldest live
posted write is the older of posted window entry 0 and the oldest parked posted record of the VC. The span
is 0 when neither exists. When the span reaches 1792, the block holds back the header credit returns of
the VC's posted queue. It keeps counting them and releases them once the span falls below 1792. The
hold-back and its STATUS bit follow the span one cycle later, and the posted returns stop and resume one
cycle after that.

The threshold follows from the margin. Once the returns stop, the link layer can still send only the
posted headers for which it holds a credit, and no more than 128 posted credits of one queue exist. One
more number can be taken by a beat of two posted headers that crosses the threshold, and the registered
span and credit return let at most 6 further returns out before the hold takes effect. The span therefore
stays below 1792 + 1 + 128 + 6 = 1927, short of 2048. A margin of 256 covers this, and 1792 is chosen
because a span below 2048 reaches it exactly when its bits 10:8 are all set.

A header that waits long enough for its stamp to wrap is at worst held while the live posted numbers
sweep past it, and is never passed early, because an older posted write that is still live keeps the
span below 2048.

Link-layer sending rule
~~~~~~~~~~~~~~~~~~~~~~~

The link layer holds separate header credits for every queue, so without a rule it could send a younger
read while an older write waits for posted credit, and the read would be stamped as older than the
write. The link layer must therefore keep the following rule, and the testbench's link-layer model
follows it:

- It sends a header only while it holds a header credit for the header's queue.
- Within a VC, a posted header may pass non-posted and completion headers that wait for credit.
- A non-posted or completion header never passes an older posted header of its VC that waits for credit.
- UIO headers are independent of every other stream.

Non-posted and completion headers never wait for the stamp window inside the block, since only posted
credits are held back. They can, however, wait at the link layer behind an older posted header of their
VC. Non-posted headers never wait for the window, but they do not always go at once.

ID tables
---------

Four flop tables (``idt_np0``, ``idt_cpl0``, ``idt_np1``, ``idt_cpl1``) hold 32 buckets of 8-bit counters
each. Every posted header increments its bucket in both tables of its VC when it is classified, and
decrements it when it is granted, from its queue or by re-issue. Parked posted writes therefore stay
counted. Each table takes up to two increments and two decrements per cycle, and offers a registered zero
flag per bucket. The non-posted table is read by the non-posted heads of its VC, the completion table by
the completion heads, and each sits beside its readers.

The increments are registered at the end of stage C (edge e + 1), and the count and its zero flag change
at e + 2, the first edge at which a younger header can be in a window. The decrements are registered at
the egress with the grant, so a count falls and its zero flag sets at the second edge after the grant
cycle, one cycle after the write has left. A late flag can only delay a pass. A table can hold a head that
might pass (two IDs in one bucket, or younger writes in the bucket), but never lets pass a head that must
wait.

Ordering rules
--------------

The ordering rules are those of the PCIe Base Specification, section Transaction Ordering, table Ordering
Rules Summary. The block applies them as follows. ro counts only while CTRL.ro_en is set, and ido only
while CTRL.ido_en is set.

.. list-table::
   :header-rows: 1
   :widths: 16 42 21 21

   * - Later header
     - Earlier posted write of its VC
     - Earlier non-posted
     - Earlier completion
   * - posted
     - held, unless the later one has ro, or has ido and a bucket unlike that of every parked posted
       record of its queue
     - passes
     - passes
   * - non-posted
     - held, unless ido and its bucket's count in idt_np of its VC is zero
     - free, and passes parked records
     - passes
   * - completion
     - held, unless ro, or ido and its bucket's count in idt_cpl of its VC is zero
     - passes
     - queue order
   * - UIO
     - passes
     - passes
     - passes

A non-posted or completion head is checked against two posted writes of its VC: window entry 0 of the
posted queue and the oldest parked posted record. Each check compares stamps by the rule above. A posted
head needs no stamp check against its own queue, which is in order, and is checked against its queue's
parked records as the table says.

Window entry 1 is checked with its own stamp and attributes. It is granted only together with entry 0 of
its queue, on the lane after entry 0, or in the cycle in which entry 0 parks if it passes entry 0 as it
would pass a parked record.

A head held by an older posted write stays held in the cycle in which that write is granted, since the
checks use the state at the start of the cycle. A re-issued record counts as parked until the end of its
grant cycle.

Arbitration
-----------

A candidate (window entry 0 or 1 of a queue) is eligible in a cycle when all of these hold:

- it is valid, and for entry 1, entry 0 is granted ahead of it or parks in the same cycle
- its pool has a header credit, or two when both entries of the queue are granted
- its pool has at least its data credits, or the sum of both entries' when both are granted
- its ordering checks pass
- its queue is not starved (see Parking, re-issue and starvation)
- its pool is not reserved by a re-issue selection in the same cycle

Lane 0 goes to the re-issue register when it holds a record. The remaining lanes go to eligible
candidates by a rotating priority over queues 0 to 7, with entry 0 before entry 1 of one queue. After a
cycle in which any queue is granted a lane, the priority starts at the queue after the highest-priority
queue that was granted, and a cycle without such a grant leaves it unchanged. Re-issues do not move it.
Park and re-issue selection each rotate over the four groups the same way, starting after the group last
chosen. Lane 1 is used only together with lane 0. After reset the priority starts at queue 0 and group 0.

Parking, re-issue and starvation
--------------------------------

The scoreboard is the pair of fakeregfile_32x46 macros, ``sb_lo`` holding bits 45:0 and ``sb_hi`` bits
91:46 of 32 records of 92 bits, written and read at one address. A record holds the queue entry in bits
63:0, the queue number in bits 66:64 and the ID bucket in bits 71:67, and the rest is written as zero.
Each group of eight records is a FIFO. A flop summary holds, per record, a valid, an in-flight and a
written flag and the data credits, and for the posted groups (0 and 2) also the stamp and the bucket. Per
group it holds the head and tail slots and the head's wait count, and the head's data credits and, for a
posted group, stamp, registered a cycle ahead. The ro and ido bits stay in the macros. The heads check
against the summary: a posted head against the valid flags and buckets of its group, a non-posted or
completion head against the registered stamp of the oldest parked posted record of its VC.

Park. In a cycle, window entry 0 of queue 0, 1, 3 or 4 parks when CTRL.park_en is set, it passes its
ordering checks, its pool has a header credit but less data credit than it needs, its group has room, its
queue is not starved and its pool is not reserved. At most one head parks per cycle, chosen by a rotating
priority over the four groups. At the end of the park cycle p the summary takes the record and the
record's write registers load, and the macros write it at the end of p + 1. The entry leaves its queue,
and its credit is owed to the link layer.

Re-issue. In cycle t, at most one group head is selected, by a rotating priority over the groups, among
those whose record is written, with no record of their group in flight, and whose pool holds a header
credit and the record's data credits. A record parked in cycle p is written at the end of p + 1 and can
be selected from cycle p + 2. Neither CTRL.park_en nor starvation stops a re-issue. The selection reserves
those credits at the end of t and bars every grant and park of that pool in t, so the reservation and a
grant never spend one credit. The record is marked in flight at selection, so it is never chosen twice.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Re-issue step
   * - t
     - selection, with the credit reserved and the read address and enable registered at the end
   * - t + 1
     - macro samples the address at the end
   * - t + 2
     - read data valid, re-issue register loads at the end
   * - t + 3
     - granted on lane 0, the record leaves the scoreboard at the end

A re-issued record returns no credit to the link layer, since its entry already did so when it parked.

Starvation. A group counts the cycles in which its head record is valid and not in flight, starting from
zero when the record becomes head. The group's queue is starved from the cycle after the 256th such
cycle until the record leaves. A starved queue grants no head and parks nothing. Its pool can then only
grow, so the parked record is eventually paid for once the switch core returns credit.

Credit pools and returns
------------------------

Credit pools 0 to 7 follow the queue numbers. Each holds an 8-bit header count and a 12-bit data count,
both cleared by reset. A grant spends one header credit and its data credits at the end of its cycle, a
re-issue selection reserves them at the end of its cycle, and a park spends nothing. At most one spend
option applies to a pool in a cycle (entry 0, entry 1 beside a parking entry 0, both entries, or a
re-issue reservation). An update from the switch core is registered at the edge that takes it and added
at the next edge, together with that cycle's spends, so the arbiter sees it from that edge on. A result above 255 or 4095 is held at that limit and sets ERROR.pool_overflow.
``egr_cu_ready`` is low exactly while the pools are in reset, so the switch core's first updates, which
are its credit advertisement, are never lost.

Each queue keeps an 8-bit count of credits owed to the link layer. An entry that leaves its queue, by
grant or by park, adds one. Up to two entries leave a queue per cycle, and ``ing_cr_count`` returns up to
three per cycle, so a backlog built during a hold-back drains. Posted queues return nothing while their
VC is held back. Dropped headers return nothing.

Registers
---------

The registers sit behind an AHB-Lite slave in the hclk domain. tlp_order Interface, section Registers,
gives every field, reset value and response.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Address
     - Register
     - Domain
     - Access
   * - 0x000
     - CTRL
     - hclk
     - read and write
   * - 0x004
     - STATUS
     - clk_core
     - read
   * - 0x008
     - ERROR
     - clk_core
     - read, sticky
   * - 0x100 + 4n
     - COUNTERS n
     - clk_core
     - read, n from 0 to 40

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Functional
     - Scan shift
     - Feeds
   * - clk_core
     - 1.111 ns
     - 10 ns
     - every core flop and the clock gates, and through their own gates the rclk and wclk pins of the 18
       macros
   * - hclk
     - 4 ns
     - 10 ns
     - the AHB slave and CTRL

The two clocks are asynchronous. Every signal that crosses between them goes through a synchronizer
wrapper (``tlp_sync``, two stages) or is held stable while a synchronized qualifier says so.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Crossing
   * - CTRL bits
     - hclk to clk_core
     - one synchronizer per bit, without reset, so each bit acts alone, from the second or third clk_core
       edge after the hclk edge at which CTRL changes
   * - read request level
     - hclk to clk_core
     - synchronizer
   * - read word address
     - hclk to clk_core
     - changed only when the request toggles, never while a request is open, and taken one cycle after
       the core sees the toggle
   * - read acknowledge level
     - clk_core to hclk
     - synchronizer
   * - read data
     - clk_core to hclk
     - loaded with the acknowledge toggle and held until the next request
   * - core reset state
     - clk_core to hclk
     - synchronizer
   * - rst_core_n
     - input to clk_core
     - three-stage synchronizer

Crossing paths are bounded by a maximum delay of one clk_core period, and every qualified bus is taken
at least one destination cycle after its qualifier is seen.

CTRL crossing. CTRL changes at the hclk edge that ends a write's data phase, one hclk cycle after its
address phase, or at the first hclk edge at which ``hresetn`` is low. The first stage of a bit's
synchronizer takes the new value at the first clk_core edge after that, or at the second when the
crossing's delay or the phase of the clocks puts it past the first. The core therefore acts on the new
value from the second or third clk_core edge after the CTRL edge: at the earliest one hclk cycle and
more than one clk_core cycle after the write's address phase, at the latest one hclk cycle and 3
clk_core cycles after it. The grant path adds one cycle at ``egr_*``. The time in clk_core cycles thus
grows with the ratio of the periods, from 5.1 cycles at an hclk of 2.1 clk_core periods to 19 at 16,
and tlp_order Interface, section When CTRL acts in the core, states the bounds bit by bit at the ports.

Two-phase read. A read of STATUS, ERROR or a counter runs as follows, with hreadyout low until the last
step. The slave's request and the core's acknowledge are levels, and a request is open while they
differ.

#. The slave registers the word address and toggles the request.
#. The core sees the toggle through its synchronizer, takes the address, loads the addressed register
   into a holding register and toggles the acknowledge to match the request.
#. The slave sees the acknowledge match the request through its synchronizer and ends the transfer with
   the holding register's value.

The slave toggles the request only while no request is open, and changes the address only with the
toggle. ``hresetn`` leaves the request level alone. A read that ``hresetn`` cuts is still answered by the
core, and a read that follows waits, with wait states, until that answer has arrived before it raises
its own request. No acknowledge can therefore be taken for a later request, whatever the length of
``hresetn`` and the ratio of the clocks. A core reset clears the acknowledge level, and the slave clears
its request level while it sees the core in reset. If the slave sees the core in reset while it waits
for the acknowledge, it aborts the read with an ERROR response.

A read that finds no request open takes 3 or 4 wait states, depending on the phase of the two clocks.
The request needs two clk_core edges to be seen and two more to toggle the acknowledge, and the
acknowledge needs two hclk edges to be seen. The testbench's clocks give 4. Back-to-back reads take the
same, since no level has to return first. A read that follows a read cut by ``hresetn`` also waits for
the cut read's answer.

The slave answers a read of STATUS, ERROR or a counter with ERROR, with the two-cycle ERROR response as long as it sees the core in reset. That includes the time after power-up and
after each core reset until the release has passed the slave's synchronizer. Software therefore polls
STATUS after a core reset until a read answers OKAY, with bit 16 set.

Resets
------

``rst_core_n`` is asserted asynchronously by the chip. A three-stage synchronizer of plain flops
(``tlp_reset_sync``, scan flops in layout) samples it, and two pipeline stages carry the synchronized
reset to five regions as a synchronous reset: ingress with the credit returns, the north macro row
(queues 0 to 2 and 6 with the VC0 ID tables), the south macro row (queues 3 to 5 and 7 with the VC1 ID
tables), the grant path, and the registers with the counters. Every region has the same depth, so the
whole core enters and leaves reset at one edge, and the slave learns of it from the registers' region. Clock gates open while
their region is in reset, so gated registers clear too. ``ing_ready`` and ``egr_cu_ready`` are driven by
the inverted reset of their own region, so both fall at the fifth clk_core edge after ``rst_core_n``
falls and rise at the fifth edge after it rises, together with the regions. ``egr_valid`` and
``ing_cr_count`` clear one edge later.

A core reset alone empties the queues, the scoreboard, the ID tables, the pools, the owed credits and the
counters, and clears the stamps, hold-back and ERROR. ``ing_ready`` and ``egr_cu_ready`` are low and no
grant is driven while it lasts. CTRL and the AHB slave keep working, a core-domain access answers ERROR,
and a read in flight is aborted. Entries inside the block are discarded without returning credit, so the
link layer and the switch core must be reset with the core.

``hresetn`` alone resets the AHB slave and CTRL, as AMBA defines. It is deasserted synchronously to hclk
by the system and used directly, so the first transfer after it is served. The core keeps running and
takes the default CTRL value through its synchronizers.

Minimum lengths. ``rst_core_n`` must stay low for 16 clk_core cycles or 4 hclk cycles, whichever is
longer. ``hresetn`` must stay low for 2 hclk cycles. These follow from what each reset must clear.

- Core pipeline. The three synchronizer stages and the two region stages take five edges and the sixth
  clears the registers. One more cycle covers a first stage that resolves late, so after 7 cycles low the
  whole core is in reset before ``rst_core_n`` rises. The link layer and the switch core, which leave
  reset with it, then never meet a core that is partly out of reset. 16 cycles keep a margin of more than
  two over this.
- Handshake. The slave learns of the core reset through its own two-stage synchronizer. Both edges of
  the core's reset pass the same stages, so the core stays in reset as long as ``rst_core_n`` is low. A
  level held for 4 hclk cycles is caught even when the first stage resolves late, and leaves the slave a
  cycle to end a read in flight with ERROR and to clear its request level.
- Bus side. hresetn acts at hclk edges, and two cycles give every hclk register that it resets a reset
  edge with one to spare. It does not need to outlast a read in flight, since the request level that
  tells that read apart survives it. The block is specified for hclk periods from 2.1 to 16 clk_core
  periods (2.625 to 20 ns at the nominal clk_core).

Both clocks are steady, each at a fixed period. The minimum length of ``rst_core_n`` in hclk cycles
rests on that: an hclk whose edges bunch together could pass 4 cycles before the core's internal reset
rises, and the slave would not see the core reset.

The synchronizers of the core's CTRL copy have no reset. A core reset lasts longer than their two stages,
so the core leaves reset with the current CTRL value.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH, whose QN output inverts the chain). The RTL has the ports ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` and drives ``scan_out`` to zero, and the chains are stitched in
layout. Chains 0 to 6 hold the clk_core domain and are balanced among themselves to within one flop, and
chain 7 holds the hclk domain, which is too small to balance with them. No chain ends on the first stage
of a synchronizer. The macros have no scan. In shift mode both clocks run at 10 ns with ``scan_en`` high,
and ``rst_core_n`` and ``hresetn`` are held high. The shift mode's constraints leave ``scan_en`` free, so
that its tree is timed with its 1.8 ns budget from clk_core to the SE pin of every clk_core register and
clock gate, and the functional paths are timed at the shift period too. The SE pins of the 68 hclk
registers keep a case analysis of 1 and are not timed, since a path from the clk_core budget into hclk is a
crossing, and no crossing bound of one core period can hold a 1.8 ns input delay.

Clock gates sit behind the wrapper ``tlp_clock_gate`` around ICGx1_ASAP7_75t_L (pins CLK, ENA, SE, GCLK),
with SE driven by ``scan_en``. They gate the counters, the ID-table buckets, the scoreboard summary and
the staging buffers. Synchronizers sit behind ``tlp_sync`` (two stages, a parameter for three), and the
macros behind ``tlp_sram_64x64`` and ``tlp_sram_32x46``.

Register file clocks. Each macro wrapper holds two clock gates behind ``tlp_macro_clock_gate``, around
ICGx5_ASAP7_75t_L. The read gate drives rclk and is enabled by ``ren``, and the write gate drives wclk and
is enabled by ``wen``. Both enables come straight from the macro input registers in the pin channel, and
SE is driven by ``scan_en``. A port is therefore clocked only in a cycle in which it reads or writes, and
in shift mode both ports are clocked every cycle. The x5 drive is needed for the 25 fF clock pin. An x1
gate would give over 300 ps of slew there at SS, and the x5 gives about 72 ps at SS and 47 ps at TT.

A gated cycle changes nothing that the design reads. In the register file model a wclk edge changes the
memory only while ``wen_in`` is high, and an rclk edge changes ``rdata_out`` only while ``ren_in`` is high,
and otherwise the output holds. The gates suppress exactly the edges at which the model does nothing. Each
gate latches its enable while its clock is low, and the enable register changes only after a rising
edge, so the latched value is the one that the macro samples at the next edge. The model's check for a
read of the address being written reads ``wen_in`` and the addresses, which are not gated, so such a read
still returns unknown data, and the queues and the scoreboard never issue one. The testbench passes on
the RTL and on the synthesized netlist, and the equivalence check proves the placed netlist equal to the
RTL with the macros compared at their pins (Run 27: register file clock gates).

Flops and clock buffers are LVT, and SLVT is kept to at most 32% of the instances.

Spare cells
-----------

Release 2.1 holds spare cells, so that a fix found after tape-out can keep every cell in place and change only
the masks V1 to M4. The spares are laid in clusters of 16 cells: two NAND2x1, two NOR2x1, one AOI21x1,
OAI21x1, AOI22x1 and XOR2x1, two INVx2 and two BUFx4f, one TIELOx1 and one TIEHIx1, and two SDFHx1, the
design's own scan flop. A cluster takes 2.07 um2. The logic spares are x1 or stronger, since a fix cannot
resize a spare afterwards, and never the xp cells that the flow bars.

The clusters stand on a grid of 5 by 7 points in the west half of the core (about 21 by 19 um) and 8 by 10 in
the east half (about 13 by 13 um), 115 in all. The east half holds the arbiter, the scoreboard summary, the
pools and the egress registers, where a late fix is likeliest and paths keep the least slack, so its grid is
denser and its logic spares are SLVT. A spare SLVT gate 7 um from the logic that it joins costs about 22 ps,
an LVT one about 38 ps. The west half's logic spares are LVT. A grid point that falls in a register file,
its halo or an ID table fence moves to the nearest free rows. No row of the core is then more than about 15
um in x and in y from a cluster.

Inputs are held by the cluster's own tie cells: the inputs of the NAND, AOI, XOR, INV and BUF spares and the
flops' D on the TIELO, those of the NOR and OAI spares on the TIEHI. A tie net never leaves its cluster, so a
fix that takes a spare rewires only inside that cluster. The logic spares and tie cells are dont_touch, so
that repair, hold padding and the threshold step neither remove, resize nor swap them, and their outputs
have no net.

The spare flops are sinks of the clock tree (a dont_touch flop would stop the tree builder). Their SE is on
the scan_en tree and only their D is tied, so that they shift in their chain, and a flop that a fix takes is
tested by scan like any other. They are stitched with the design's flops before the chains are balanced.
The six clusters over the AHB slave and the bus side of the core registers have hclk flops in chain 7, since
the one fix that the block has had after a release added hclk registers there; every other spare flop is
on clk_core. The spares are laid in after global placement and legalized with the design, and they count
in the instance count, the SLVT share and the clock sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clusters, west and east
     - 115, 35 and 80
   * - spare cells
     - 1,840, of which 960 SLVT
   * - spare flops, clk_core and hclk
     - 230, 218 and 12
   * - cell area
     - 238.1 um2, 0.8% of the core
   * - largest distance from a row to a cluster
     - 11.4 um in x, 11.2 um in y (limit 15 um)

The hand-off holds the spare-cell list (``handoff/tlp_order_spares.tsv``), written from the final DEF by
``scripts/spare_cells.py``, which also checks the clusters and the distances.

Floorplan
---------

Outline. The outline is a rectangle of 1.6:1, long east to west, sized for 46% utilization at floorplan,
counted as signoff counts it (cells, taps and macros over the core). It was derived once, from the netlist
at RTL freeze, and the floorplan script now sets it as fixed figures, so that a later netlist does not move
the block's abstract under the chip top. The derivation summed the synthesized cells, counting each flop
at the area of the scan flop that replaces it after the floorplan, added the macros and an estimate of the
taps (two end caps a row and one tap each 25 um), and divided by 0.46. It rounded the core to an even
number of rows and to whole sites, and added a margin of 1.728 um east and west (27 M7 tracks) and 1.08
um north and south (4 rows), so that the M7 stripes line up with the core. Hold buffers are inserted
after the clock tree and are left out of the count. The floorplan script and the floorplan check print
the utilization that the current netlist gives inside the fixed outline, and the check fails an outline
off these figures.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Figure
   * - standard cells at synthesis, flops at scan size (10,107 flops)
     - 8,969.5 um2
   * - 16 fakeregfile_64x64 of 8.36 by 28 um and 2 fakeregfile_32x46 of 6.08 by 16.8 um
     - 3,949.6 um2
   * - taps and end caps placed
     - 4,253
   * - core, 494 rows
     - 213.138 by 133.380 um
   * - die
     - 216.594 by 135.540 um
   * - utilization after global placement
     - 47.1%
   * - utilization after routing, with hold buffers, without fill
     - 49.2%

With the flops counted at their synthesized size the same rule gave a core of 206.9 by 129.6 um, which
the swap to scan flops then filled past the target (Run 02: scan flops in the flow).

Macro rows. The macros lie in two rows, flush with the north edge (VC0 queues and UIO request) and the
south edge (VC1 queues and UIO completion). From west to east each row holds the UIO, posted, non-posted
and completion queues, so a column holds the north and south queue of one class. The two banks of a
queue stand side by side, bank 0 MY and bank 1 R0, with their M4 pins facing a shared pin channel of
17.064 um. After halos of 1.5 um this leaves rows of 14 um in the channel, which still get taps.
Neighbouring pairs stand 0.216 um apart, since banks placed back to back break the M1 to M3 spacing
between their obstructions (Run 04: first detailed route). A row of four pairs is 136.08 um long and starts
at the west edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Zone
     - Contents
   * - west end of the central channel
     - ingress and C registers, classifier, stamps, hold-back detection, owed-credit counters and the
       ``ing_cr_count`` register, next to the west pins
   * - pin channels
     - each queue's window, staging and macro input registers, between its two banks
   * - central channel
     - the 77 um between the macro rows. It carries the write bus east, the ID tables beside the
       non-posted and completion columns, and in its middle, between the posted and non-posted
       columns, the arbiter with the credit pools and the scoreboard summary. The pools stay with the
       arbiter because the loop reads and writes them every cycle.
   * - east zone
     - the two scoreboard macros side by side on the south edge, just east of the south row, with their
       own pin channel, and 47.8 um of rows east of them for the re-issue register, the credit-update
       register and the egress registers next to the east pins. The AHB slave and the counters sit in
       the north-east corner under the AHB pins.

Placement against the zones. ``runs/layout_units.png`` shows release 1.0's placed block coloured by unit,
and ``scripts/layout_picture.py`` prints each unit's share of the zones. Registers carry their unit in their
names. Other cells take the unit of the registers that they drive, so the figures for combinational
logic are approximate. Release 1.0's placement departs from the zones in the four ways below. In release
2.0 each ID table is held beside the bank pair of its head class by a region (``flow/regions.tcl``, Run 28),
and the egress registers have no region; their worst output slack at SS is +131.2 ps (Run 32).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Unit
     - Where it landed
     - Cause
   * - queues
     - each at its own column, but 10 to 26% of its cells in its pin channel and most in the central
       channel next to it. The completion queues put 34 to 39% into the east zone.
     - the write bus and the grant tree pull the window and staging logic toward the channel, and the
       pin channels hold only 393 um2 of rows each
   * - ID tables
     - all four in the east zone, at 80 to 84% of the core's width (release 1.0)
     - they talk only to ingress (counting) and the arbiter (zero flags), through a few wires, so the
       placer moves them out of the crowded central channel
   * - arbiter and credit pools
     - between the completion column and the scoreboard, at 57 to 66% of the width, not between the
       posted and non-posted columns
     - the pools stay with the arbiter as planned, and both sit at the middle of the sixteen window
       heads that they read
   * - egress
     - lane registers at 40 to 75% of the width, about 110 um from the east pins
     - the lanes are an OR tree of sixteen heads spread over the west two thirds. The output budget of
       625 ps leaves the long wire to the pins room: the worst output slack at SS is +238 ps in release 1.0.

Ingress and the credit return sit at the west end, and the scoreboard with its macros, the counters, the
core registers and the AHB slave in the east zone, as planned. The east third of the core holds 31% of
the cell area, as much as the west third, but on 34% more rows, since the macro rows end at 137.6 um. Its
last tenth at the east edge holds almost nothing: the placement density of 0.60 lies above the core's
utilization, and no unit pulls cells that far east.

Grant lanes. The two 64-bit lanes form a tree, not a chain. Each column ORs the selected window entries
of its north and south queues, the four column results join at the arbiter, and from there the lanes run
east to the egress registers, where the re-issue register joins lane 0. The lane selects come from the
end of the loop. Routed timing meets the period without a register of their own on the lanes.

Pins. The west edge carries the ingress and credit return pins and the east edge the grant and credit
update pins, both on M4 and spread over the height of the central channel. The north edge carries the
AHB pins on M5 over the north-east corner, clk_core and rst_core_n over the middle of the block, and the
scan pins west of them. No pin is on M7.

Stack and power grid
--------------------

A build-time script copies the ASAP7 platform outside the checkout and deletes M8, M9, V7, V8, V9 and
Pad from the technology LEF, the track set-up, the layer RC and the extraction rules. The kit's DRC and
LVS decks apply unchanged, and signals and grid share M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Layer
     - Direction
     - Pitch (um)
     - Use
   * - M1
     - vertical
     - 0.036
     - cells, followpins
   * - M2, M3
     - horizontal, vertical
     - 0.036
     - local routes, M2 followpins, signals from M2 up
   * - M4
     - horizontal
     - 0.048
     - macro pins, west and east pins, channel buses first, clocks from M4 up
   * - M5
     - vertical
     - 0.048
     - north pins, straps
   * - M6
     - horizontal
     - 0.064
     - long routes, straps
   * - M7
     - vertical
     - 0.064
     - long routes between the reserved stripes, straps

The chip top owns one third of the M7 tracks over the whole block. The block marks them with M7 routing
blockages, 28 tracks of every 84 (a period of 5.376 um), and leaves them out of its LEF abstract. The
block's M7 straps may take at most a quarter of the other tracks, which is one sixth of all. A track
counts as taken when a strap covers it or keeps it out of use by spacing.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Layer
     - Direction
     - Use
     - Width and pitch
   * - M1, M2
     - horizontal
     - followpins along every row
     - 0.018 um
   * - M5
     - vertical
     - straps down to the followpins, and over the macros to their M4 supply pins
     - 0.408 um at 5.4 um per rail in the core, 0.12 um at 1.2 um over the macros
   * - M6
     - horizontal
     - straps
     - 2.7 um per rail, 0.544 um over the macro rows, 0.288 um in the channel
   * - M7
     - vertical
     - straps in the middle of the free gaps, VDD and VSS alternating
     - 0.544 um, one per period

An M7 strap of 0.544 um, with the 72 nm that the technology asks beside a wide wire, takes 11 of the 56
free tracks of a period. Over the routed block the 40 straps take 440 of the 2,240 free tracks, 19.6% and
within the quarter. A second, narrow strap in each gap would bring this to 28.6%, so one strap a gap is
all that M7 can carry (Run 11: grid within the quarter). The vias between M6 and M7 use a cut pitch of
80 nm, which gives 49 cuts at a wide crossing. The wide M6 over the macro rows carries the current of the
feed rows into the banks, and the channel keeps the narrow M6 so that its buses have room. Each rail's feed points lie on every fourth of its M7
straps, in five columns 43.008 um apart, and in four rows 40 um apart, two of them through the macro rows
(tlp_order Integration Notes, section Supply, gives the points).

The columns miss the 40 um pitch of the requirements, and the floorplan check reports the miss. A column
40 um east of another lies 625 tracks on, which is 7 stripe periods and 37 tracks, so each column falls 37
tracks further into the 84-track period. Five columns at an exact 40 um pitch take phases that span at
least 57 tracks of a period, more than the 56 free ones, so at least one column would fall on the chip
top's stripe whatever the straps' width. Five columns are the fewest that reach within 40 um of both
edges of the 216.6 um block. Four columns would fit only with straps narrower than 0.544 um at uneven
places, and would leave 48 um at both edges.

Static drop must stay within 3% per rail, which is 21 mV at 0.7 V, at the workload's power. The 16
fakeregfile_64x64 draw 2 mW each and the 2 fakeregfile_32x46 1.2 mW each, 34.4 mW together, and the logic
adds about 10 mW. That is 63 mA per rail, so the grid from the feed points to the cells must stay below
about 0.33 ohm on average. The macros alone draw 49 mA, which is why feed rows run through both macro
rows.

Sign-off computes the drop at the register files' Liberty power with the specified figure added to each
instance, so that the drop is judged at no less than the specification. Its power window is the testbench's
steady full-rate phase, in which the queues keep their entries in flops and no register file port is clocked
(Run 27: register file clock gates). In release 2.0 the block draws 53.9 mW at TT in that window, 36.7 mW of
it in the register files, and the routed grid drops 9.69 mV (1.38%) on VDD and 9.58 mV (1.37%) on VSS (Run
32). In the posted-drain window queue 0 reads both its banks in 92% of the cycles, so those banks draw more
there. ``make ir-drain`` gives the drop in that window, and the README gives its figure beside sign-off's.

Releases 1.0 and 1.1 clocked every register file pin in every cycle. Each of the 18 placeholder models
then gave 4.43 mW at 1.25 ns, 79.8 mW together, and the block drew 94.5 mW at the workload (Run 15:
static drop at the register files' Liberty power). The routed grid of release 1.0 dropped 18.3 mV (2.61%)
on VDD and 18.0 mV (2.57%) on VSS (Run 17: make signoff and the release run on a clean checkout). At
1.111 ns the same clocking would have given about 141 mW and a drop of about 4.0% on release 1.1's layout
(Run 29: static drop in two power windows). All power and drop figures rest on the register files'
typical-only models and are estimates.

Budgets
-------

Loop. The period of 1,111 ps less 40 ps of setup uncertainty, about 20 ps of clock derate (5% of about
400 ps of clock path that launch and capture do not share), 75 ps of clock to Q and 25 ps of setup leaves
about 951 ps. The 5% derate on the data path and about 100 ps of wire leave about 800 ps of cell delay. A
loaded LVT stage takes 34 to 41 ps at SS, so a cycle holds 20 to 23 LVT stages, or about 27 in SLVT at
about 30 ps a stage. The arbitration loop has about 22 stages and cannot be computed a cycle ahead, so it
lies at the edge of the LVT budget, and SLVT goes on its cone first. Release 1.1's routed layout, timed at
1.111 ns before any change, missed by 73.0 ps at 176 endpoints, the loop's among them (Run 25). Release
2.0 meets the period with +34.2 ps of setup slack at SS and 3.7% of its instances in SLVT (Run 32).

At the 1,250 ps of releases 1.0 and 1.1 the same sum left 1,090 ps, or 1,038 ps of logic and wire after
the data derate, which held 22 to 27 LVT stages with 100 ps of wire. The arbiter was designed for 22.

Flops. Release 1.0's synthesis at ``HEAD_DEPTH`` 2 kept 10,107 registers, 8 fewer than at depth 3 (Run 01:
first synthesis and the head window depth), and release 2.0's keeps 10,114 (Run 32). The windows, staging
buffers and bank input registers of the eight queues hold most of them, followed by the 41 counters, the ID
tables and the scoreboard's summary and macro inputs.

Instances. The plan counted 47,000 instances after placement, fill and taps aside. Release 1.0's placed
block held about 63,600. The plan left out the eight flop entries per queue that the bank read pipeline
needs, about 2,300 more flops than planned, each with its selection logic, and the registers that drive
every macro input. The planned size is corrected to the placed figure, within the limit of 94,000. In
release 1.0 the clock tree and routing added 3,614 hold buffers and brought the routed block to 68,423
instances without fill and taps (Run 17). Ordering the scan chains by clock leaf after the tree took about
5,000 hold buffers off (Run 16: scan chains ordered by clock leaf). Release 2.0's routed block holds 71,317
instances without fill and taps, 4,430 of them hold buffers (Run 32). That is 760 more hold buffers than
release 1.1, since the padding now moves off paths with little setup slack onto the short branches, which
are more numerous (Run 28: the flow at 1.111 ns on release 1.1's RTL).

Clock tree. The register files' clock gates join the tree after it is built, since the tree builder would
otherwise balance them as ordinary sinks against the flops and take away the macros' lead. Each pin channel
(the two banks of a queue, or the two scoreboard macros) gets one BUFx12f that drives its four gates and
takes its clock three tree stages above the flops near the channel. The gates stand beside their clock
pins, and the macros are clocked 14 to 30 ps ahead of the flops that drive their inputs at FF, which
keeps their 50 ps hold cheap. The clock step stops if any register file clock pin is not alone on the
output of its own gate, or if a gate is not on the clk_core tree (Run 27: register file clock gates).
Hung straight on the tree nets instead, the gates slowed the flops below those nets by about 20 ps at FF
and took about 1,400 more hold buffers. Releases 1.0 and 1.1 had a BUFx12 of their own in place of each
macro's gates (Run 03: register file clock pins on the tree). The routed trees of releases 1.0 and 2.0 have
the following figures. Release 1.0's come from Run 17 (make signoff and the release run on a clean
checkout) and release 2.0's from Run 32 (first whole sign-off of release 2.0 at 1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.0, Run 17
     - Release 2.0, Run 32
   * - clk_core period
     - 1.25 ns
     - 1.111 ns
   * - clk_core mean latency at SS, at FF
     - 225 ps, 136 ps
     - 234.1 ps, 139.4 ps
   * - clk_core skew at the port registers, at SS
     - 23 ps
     - 23.0 ps
   * - clk_core skew over all registers
     - not recorded
     - 53.9 ps
   * - largest clock slew at TT
     - 30 ps
     - 30.5 ps
   * - setup slack at SS, hold slack at FF, functional mode
     - +66 ps, +13 ps
     - +34.2 ps, +15.1 ps
   * - hold buffers
     - 3,614
     - 4,430

Estimates. The register files' Liberty is typical only, with about 50 ps of hold. Every figure that rests
on it is an estimate: the macros' read and setup timing at SS and hold at FF, the hold buffers on their
inputs, the slack of paths through them, and their power in the static drop.

Pins. The west edge has 123 pins, the east edge 147 and the north edge 114, 384 in all. tlp_order
Interface lists them.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The ordering protocol was model-checked in Murphi before its RTL was written, in one model of the
messages between the link layer, the block and the switch core, and one of the pipeline, clock by clock.
``make model`` runs both and the reference model's self-test. Protocol models gives their rules, sizes
and changed copies.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Model
     - States
     - Result
     - Left out
   * - message model
     - 10,277,536
     - no error
     - the second VC, the UIO queues, CTRL changes, starvation, two grants in one cycle, a switch core
       that withholds completion credit
   * - pipeline model
     - 1,568,387
     - no error
     - the second VC, the UIO completion queue, CTRL changes, ro on completions and ido on posted writes,
       bucket collisions, bank reads in the ordering run (the storage run checks them alone), the
       hold-back margin

Both models scale the block down: three or two live headers, queues of one or two entries (14 in the
storage run), one record per group, 3-bit stamps with a hold-back span of 2, and starvation after 3
cycles. Each check was seen to fail once on a changed copy of its model.

The models' writer had to settle these points, which the RTL follows:

- where a header is stored while a bank read is in flight (see Queues)
- starvation holds the queue until the starving record is granted, in-flight cycles included
- lane, park and re-issue priorities move past the last one chosen, and entry 1 beside a parking entry 0
  takes its lane at its queue's place in the rotation
- the switch core may return data credit before the header credit of the same buffers, which is the
  only way the models reach the re-issue bar's case
- a posted write counts in the ID tables at stage C, since counted one stage later a head reads a zero
  flag while the write is live
- the hold-back threshold of half the stamp range less the link layer's posted credits, since one credit
  less of margin lets a stamp hide an older posted write
- the link-layer sending rule, since without it a stamp hides an older write, and holding completions
  behind non-posted headers as well deadlocks them

The models keep a record written a cycle before its selection, which is one cycle stronger than the
macro needs, and the RTL keeps that rule too.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counterexample
     - Fix and test that covers it
   * - pipeline model: window entry 0 empty behind a bank read
     - the one-cycle wait in the bank write-data registers (see Queues). The pipeline model checks the
       equivalent rule that reserves the read's slot. The RTL assertion on window entry 0 holds in every
       bench run, the workload run drains a posted backlog from the banks, and the latency run sends
       completions and requests beside a posted backlog in the banks.
   * - message model: hold-back span of 3 in place of 2 shows a stamp that hides an older write
     - threshold of 1,792, holdback run
   * - message model: a non-posted header sent past a posted header waiting for credit
     - link-layer sending rule, kept by the bench's link-layer model in every run
   * - pipeline model: no bar on a pool selected for re-issue drives it below zero
     - the bar, park run with one header credit, a re-issue and an ro head in one cycle, RTL
       assertions that no pool goes below zero
   * - pipeline model: a record in flight selected again
     - in-flight flag, park run with every group full and all records re-issued, RTL assertion that no
       record is selected twice
   * - pipeline model: entry 1 beside a parking entry 0 without passing it
     - the pass check on entry 1, park run with entry 1 behind a parked posted write and ordering run

Reference model
~~~~~~~~~~~~~~~

``model/reference.py`` judges a trace of ingress beats, credit updates and grants at transaction level. It
stamps each header as the block must and reports a forbidden pass, a completion or UIO entry out of
order, a lost, duplicated or wrongly stamped grant, a grant less than 4 cycles after its beat, credit
spent before an update taken at least 3 cycles earlier gave it, and misuse of the lanes. It does not judge
link-layer credits, full-queue drops, saturation or CTRL changes within a trace. Its self-test passes 20
traces.

Testbench
~~~~~~~~~

The self-checking testbench is written from this document and tlp_order Interface by someone other than
the RTL's author. Its link-layer and switch-core models keep the rules stated here, and its scoreboard
judges every grant, credit return and register read. Sign-off runs it twelve times, selected by
``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Phases
   * - workload
     - mixed traffic with ordering holds, steady traffic at 2 in and 2 out per cycle, a VC0 posted
       backlog of 100 drained from the banks at 2 grants per cycle
   * - latency
     - one header into each empty queue, two in one beat, posted writes and completions into empty
       queues, completions and requests beside a posted backlog in the banks
   * - ordering
     - every row of the ordering table for both VCs, with the enables set and cleared, then each CTRL bit
       turned on and off against the edges of both clocks at hclk of 2.1, 2.8, 3.2 and 16 clk_core
       periods (CTRL crossing below)
   * - park
     - parking and passing by ro and ido, a non-posted park, completions against a parked write, a large
       write with a small one behind, one header credit with a re-issue and an ro head, park candidates
       of all four groups, a full group, starvation, park_en clear, every record slot, entry 1 against
       parked and re-issued writes, and in each group a re-issue selection meeting a head that would park
       on the same pool
   * - credit
     - completions without header credit, updates in grant cycles, two entries against one header or
       the data of one, header and data saturation, err_clear, data credit at and around every need
   * - holdback
     - a VC0 non-posted pool held while 4,096 posted stamps pass, the posted span driven to the
       hold-back by chained parked writes
   * - regs
     - reset values, CTRL patterns, error responses, every counter against known traffic, hold counters
       of every queue, STATUS with a parked record, counter clear, ERROR and err_clear, core registers
       read back to back at three clock ratios with stray address phases in their wait states, the wait
       states of every core read against the clocks, a counter that counts every cycle read against the
       core's lookup edge
   * - resets, apart
     - from a random start state, rst_core_n alone and then hresetn alone at minimum length, then the
       phases of the next run
   * - resets, together
     - from a random start state, both resets together at minimum length, then each alone and both
       together in traffic, a core reset beside a stalled queue followed by 128 headers for it, hresetn in
       each hclk cycle of a counter read with hclk at 3.2, 2.1, 2.8 and 16 clk_core periods and of a CTRL
       write, STATUS in the first cycle after hresetn alone in traffic, STATUS at each hclk edge around a
       core reset's release, rst_core_n in each clk_core cycle of a counter read and of a CTRL write,
       updates offered while ``egr_cu_ready`` is low, the first update in the first cycle of
       ``egr_cu_ready``, and updates at once after reset
   * - faults
     - reserved types among good headers, a full non-posted queue, every queue filled to 128 from an odd
       count with two more offered
   * - random, seeds 1 and 2
     - twelve phases of random traffic, pools, CTRL values and a core reset

All twelve runs pass, and they measure the rate and the empty-queue latency that this document states.
They also pass with clk_core at 1.111 ns, which ``make check-bench-1.111`` runs on a copy of the design
description. The workload run prints the bounds of its steady phase and of the posted drain, in which
queue 0's banks are read every cycle, as ``FIGURE workload_start_ns``, ``workload_end_ns``,
``posted_drain_start_ns`` and ``posted_drain_end_ns``, so that a power window can be set on either.

RTL assertions check, among others, that window entry 0 is valid whenever a queue holds an entry, that no
pool goes below zero, that the scoreboard takes at most one write per cycle and that no record is selected
twice.

Reads back to back. The testbench's AHB-Lite master can pipeline transfers, so that each address phase
ends the data phase of the transfer before it. The regs run reads eight core registers this way, with
neighbouring values that differ, at hclk periods of 3.2, 2.1 and 16 clk_core periods, the nominal hclk and
both ends of the range that section Resets gives. Each request is a toggle, so a read back to back with
another one finds no request open and starts its own at its address phase.

The testbench keeps the time of every clock edge and predicts the wait states of each core read from the
hclk edge that takes its address phase. The request toggles at that edge and passes two clk_core edges,
the core takes the address at the third and toggles the acknowledge at the fourth, the lookup edge. The
acknowledge passes two hclk edges, and the slave raises hreadyout at the next. Four reads that find the
handshake idle, the eight back-to-back reads and every core read among stray address phases must each take
exactly the predicted number, and the run prints them. Where two edges lie within 2 ps of each other,
either order is allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - hclk period
     - 3.2 clk_core periods
     - 2.1 clk_core periods
     - 16 clk_core periods
   * - wait states of every core read, fresh or back to back
     - 3 or 4
     - 4
     - 3

At each ratio a second sequence shows IDLE cycles with stray address, size and direction during the wait
states of core reads, then holds the next address phase until hready rises, as AHB-Lite allows. It mixes
an unmapped read, a halfword read and a write to STATUS, which answer ERROR, with CTRL writes and reads
and core reads, and checks every response.

At each ratio the run then reads the counter of cycles held by credit of the stalled UIO completion queue
twelve times, one to four hclk cycles apart. That counter counts every cycle, so its value less the number
of the read's lookup edge must be the same for every read. A holding register loaded at any other edge
gives a value that moves with the phase of the two clocks.

CTRL crossing
~~~~~~~~~~~~~

The testbench follows CTRL as the slave holds it. At every hclk edge it takes a CTRL write's data at the
edge that ends the data phase, and the reset value at every edge with ``hresetn`` low, and it keeps the
time of each change. It sees a grant at the clk_core edge after the one that drove it, and judges it
against every value that CTRL held from the fourth to the third clk_core edge before. That is the bound of
tlp_order Interface, section When CTRL acts in the core, in the testbench's count: after a change at hclk
edge H, grants seen up to the third clk_core edge after H follow the old value, at the fourth either, from
the fifth the new one. Where the two clocks' edges lie within 2 ps, both orders are allowed. A task that
writes CTRL waits until the fifth edge after the change, so the wait follows both clocks. Passes of an
older entry that park_en allows are judged against every value of park_en from that entry's ingress beat,
since it may have parked at any edge since; the phase below bounds park_en exactly.

At the end of the ordering run, each bit is turned on and off at hclk of 2.1, 2.8, 3.2 and 16 clk_core
periods, at four phases of hclk against clk_core at each period. A posted write of VC0 waits for header
credit throughout the ro_en, ido_en, cnt_clear and err_clear parts.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Bit
     - Phase
     - Check
   * - ro_en
     - completions with ro offered two a cycle behind the waiting write; ro_en cleared by a write, then
       set by a write, and in a second pass set by ``hresetn``
     - when cleared, a pass at every edge up to the third and none from the fifth; when set, the first
       pass at the fourth or fifth edge
   * - ido_en
     - the same with reads with ido in another bucket
     - the same
   * - park_en
     - in each of queues 1, 4, 0 and 3, eight heads without data credit, each followed by an entry that
       may leave only in the cycle in which its head parks, so that each park shows as a grant; park_en
       set and cleared by writes one hclk cycle apart, and set by ``hresetn``
     - the first park at the fourth or fifth edge after the set, parks at every edge up to the third
       after the clear and none from the fifth
   * - cnt_clear
     - a pipelined sequence sets cnt_clear, reads the waiting write's counter of cycles held by credit
       twice, clears it and reads twice; that counter counts every cycle
     - each read against its lookup edge: after the release, the count from the third or fourth edge
       exactly; after the set, 0 from a lookup at the fifth edge
   * - err_clear
     - one header of a reserved type placed so that ERROR takes its event at the second or at the
       fourth edge after err_clear is released
     - the event at the second edge is lost and the one at the fourth kept; after err_clear is set
       again, ERROR reads 0

The run prints, for each hclk period, the edges of the first and last passes and the number of counter
and ERROR reads that it bounded, and fails when fewer than half of them could be bounded. A read's lookup
edge is the fourth clk_core edge after its address phase and the next read comes an hclk cycle later, so
the set of cnt_clear and err_clear is judged at the fourth edge, where either value is allowed, and from
the sixth; their release is judged exactly. The simulator takes the value at the first edge after H every
time, so the late case is covered by the bound and not by a synchronizer model that varies. The phase fails
a design in which any one bit has a synchronizer of four stages, one clk_core cycle past the latest point,
at clk_core 1.25 and 1.111 ns, and passes one with three stages, which is a two-stage synchronizer whose
first stage takes the value one edge late and lies within the bound. Mutant 17 of the handshake mutants
keeps the four-stage case for ro_en.

Reset coverage
~~~~~~~~~~~~~~

Every core reset in the testbench lasts the minimum of section Resets, the longer of 16 clk_core and 4 hclk
periods. Every hresetn lasts its minimum of 2 hclk cycles, at every hclk period. The hresetn that is low
from time zero is released after the second hclk edge. Both resets runs start from random register
values.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Case
     - Run
     - Phase and check
   * - rst_core_n alone in traffic
     - resets (both), random
     - beats and credit updates offered during the reset, scoreboard cleared with the block. A core reset
       beside a stalled non-posted queue is followed by 128 headers for that queue, which all enter
       without a drop, and a 129th without credit, which is dropped.
   * - hresetn alone in traffic
     - resets (both)
     - traffic judged throughout, CTRL back at its reset value
   * - both resets together in traffic
     - resets (both)
     - traffic judged throughout, CTRL back at its reset value
   * - ingress beat in the first cycle after rst_core_n
     - resets (both)
     - beats held through the reset are taken at the first edge at which ``ing_ready`` is high
   * - credit update in the first cycle after rst_core_n
     - resets (both), every restart
     - updates offered from the release onwards are taken at the first edge with ``egr_cu_ready`` high
       and must pay for later grants. An update offered during the reset is not taken.
   * - AHB access in the first cycle after rst_core_n
     - resets (both)
     - ten STATUS reads back to back from the first hclk cycle after the release. The first answers
       ERROR, and after the first OKAY every read is OKAY with the empty block's STATUS.
   * - AHB access in the first cycle after hresetn
     - resets (both)
     - CTRL and STATUS reads, a CTRL write and its read back to back from the first cycle, a counter
       read in the first cycle after each hresetn of the sweeps, a STATUS read in the first cycle
       after hresetn alone from the start state and in traffic
   * - rst_core_n alone at minimum length from a random start state
     - resets, apart
     - the core comes out of reset while the bus side runs from its start state
   * - hresetn alone at minimum length from a random start state
     - resets, apart
     - the bus side is reset while the core runs. In the first cycle after it the bus shows
       hreadyout high, OKAY and zero read data, and a STATUS read from that cycle answers the empty
       block's STATUS in exactly a fresh read's wait states.
   * - both at minimum length together from a random start state
     - resets, together
     - CTRL and STATUS at their reset values
   * - hresetn in each hclk cycle of a core read
     - resets (both)
     - hresetn of 2 hclk cycles first seen at each edge from the address phase until 7 cycles after the
       read's end, in four passes that shift the phase of hclk against clk_core by a quarter of a
       clk_core period, with hclk at 3.2, 2.1, 2.8 and 16 clk_core periods. A read that ends before it
       returns its value. The first read after it returns its own counter in exactly the predicted wait
       states: those of a fresh read, or, where the cut read had raised its request, those of a read
       that starts its request at the edge at which the cut read would have raised hreadyout.
   * - core read at each hclk edge around a core reset's release
     - resets (both)
     - rst_core_n released at 13 phases a quarter clk_core period apart, across one hclk period, then a
       STATUS read with its address phase at each of the 1st to 8th hclk edges after the release.
       Each read answers ERROR with hresp high in its single wait state, or OKAY with the empty
       block's STATUS in a fresh read's wait states, and no ERROR follows an OKAY. Before each reset,
       one or two STATUS reads with a queue not empty leave another value in the core's holding
       register and either request level.
   * - STATUS in the first cycle after hresetn alone in traffic
     - resets (both)
     - the non-posted queues of both VCs hold headers without credit while UIO traffic runs, so STATUS
       reads 0x0001_0012 outside bits 7:6. hresetn comes with the bus idle, and cuts an unmapped
       read's ERROR response, a CTRL write and a STATUS read in each of their cycles. In the first cycle
       after it the bus shows hreadyout high, OKAY and zero read data, and a STATUS read from that
       cycle answers OKAY with that value, in a fresh read's wait states where no request was open.
   * - first credit update after rst_core_n
     - resets (both)
     - only the VC0 completion pool is advertised, with 3 header credits offered from the release. The
       update is taken at the first edge with ``egr_cu_ready`` high, three completions are granted, and
       a fourth waits 60 cycles until one more credit is given.
   * - rst_core_n in each clk_core cycle of a core read
     - resets (both)
     - rst_core_n falls in each clk_core cycle from the hclk edge before the address phase until 7 hclk
       cycles after the read's end. The read answers ERROR, or OKAY with the counter's value before the
       reset, and both outcomes occur.
   * - hresetn in each hclk cycle of a CTRL write and its crossing
     - resets (both)
     - a write that sets cnt_clear, cut by hresetn at each edge from its address phase on. CTRL reads its
       reset value in the first cycle after, and the counters count again.
   * - rst_core_n in each clk_core cycle of a CTRL write and its crossing
     - resets (both)
     - rst_core_n falls in each of 15 clk_core cycles around a CTRL write that sets or clears err_clear
       and park_en. After the reset the core acts on the written value, seen in ERROR and STATUS.

A new check of this kind was seen to fail once on a copy of the RTL with one fault, kept outside the
repository: a slave that takes IDLE address phases (stray address phases), a slave that never aborts a read
under core reset (the core reset sweep and the STATUS poll), CTRL that hresetn leaves set (the CTRL write
sweep, and CTRL after hresetn alone from the start state), a park_en copy that loses a change arriving
during a core reset (the core reset CTRL sweep), a queue count that a core reset leaves set (the 128
headers after a core reset, and the first traffic after rst_core_n alone from the start state), and a
slave whose state hresetn leaves (the hresetn read sweep). The checks that this release adds were each
seen to fail on a mutant of the read handshake (see Mutants of the read handshake and the CTRL crossing).

The hresetn read sweep also checks the minimum length of hresetn. ``+bus_reset_ratio=`` adds a sweep at
one more hclk period, and ``+bus_reset_cycles=`` forces an hresetn of that many hclk cycles at every
ratio. The same testbench ran on the RTL of this release and on that of release 1.0, at 2 hclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - hclk period in clk_core periods
     - 2.1
     - 2.8
     - 3.2
     - 16
   * - data of the first read after hresetn, this release
     - pass
     - pass
     - pass
     - pass
   * - data of the first read after hresetn, release 1.0
     - fail
     - fail
     - pass
     - pass

Release 1.0 fails where its own specification asked for the longer hresetn. In the run
``+test=resets +verilator+rand+reset+2 +verilator+seed+11`` it first fails with hclk at 2.1 clk_core
periods, hresetn first seen in cycle 2 of the counter read, in the first of the four passes: the first
read after hresetn ends after one wait state with 0, the cut read's value taken from the stale
acknowledge, in place of 21. At 2.8 it fails in cycle 2 with 6 in place of 21. Release 1.0's reads also
miss every wait-state check of this release, since its back-to-back reads wait for the acknowledge to
fall. With the toggle handshake every hresetn of 2 hclk cycles passes at all four periods.

On release 1.0, sign-off's checks on its bench catch 30 of 30 mutants over all modules (one more
proved equivalent and one set aside) and 18 of 20 in the control logic, against bars of 85% and 70%. The runs cover all
652 lines and all 196 branches of the RTL. The two survivors of the control draw change nothing that the
ports show.

- Mutant 101 holds open the clock gate of counter 31 (cycles held by credit of queue 7). Without reset,
  clear or event that counter's next value is its own value, so the extra clock edges change no state.
  It is equivalent for every input and every pair of clocks.
- Mutant 105 loads the slave's read address from any address phase that decodes as a core read while
  the slave is idle or ends an ERROR response, including IDLE cycles and phases held by a low hready. The
  core takes the read address only at the clk_core edge at which it first sees the request, and the
  request is high only while the slave waits for that read with the address held. After the request
  falls the core sees it low within two clk_core edges, while it holds its acknowledge or is in reset,
  and the next request loads the address again. A difference at the ports needs an hclk period shorter
  than two clk_core periods or a core reset shorter than its minimum. The regs run reaches the mutated
  logic with stray IDLE cycles and held address phases in wait states and sees no change.

An equivalence proof confirms mutant 101. The RTL with exactly that change
(``tests/equivalence/counter31_gate_open.patch``) was compared with the unchanged RTL, both read by the
independent SystemVerilog front end, at every port. All 10,107 registers were paired one to one from the
first cycle, each clock gate was read as the enable of its flops, and no input was held. The checker
proved the two designs equal in about 6 s on 4 threads (``make mutant-equivalence``, about 20 s in
all). The same target with mutant 11, which inverts the reset of counter 27 and which the regs run
catches, reports a difference at all 32 bits of that counter (``make mutant-equivalence-bad``). CI runs
both.

Mutant 105 changes the next state of the slave's read address, so a register-by-register proof reports
a difference there by construction, and its equivalence at the ports rests on the relation of the two
clocks. The formal checker proves it equal to the RTL at the ports, without a bound. The miter holds two
copies of the AHB-Lite slave, the core registers and the core reset synchronizer, one of them mutated
(``tests/formal/mutant_105.patch``). The copies share every input, and the counter, STATUS and ERROR
inputs are free. Both clocks run at fixed periods with any phase, with hclk between 2.1 and 25.5
clk_core periods. ``rst_core_n`` may change at any time and stays low for at least 16 clk_core and 4 hclk
edges, ``hresetn`` stays low for at least 2 hclk cycles (shorter than its minimum, so the proof covers
it), and the master holds a waited transfer. A signal that changed within the last clk_core period may
reach its synchronizer one edge late, the same way in both copies. The check starts with both resets
low. The checker first proves that the core takes equal read addresses in both copies at every capture
(property directed reachability). It then proves ``hreadyout``, ``hresp``, ``hrdata``, the four CTRL
outputs and the region resets equal by induction at depth 4, and shows that two complete reads are
reachable under the same assumptions, so the assumptions leave the proof something to prove. With hclk
allowed to run as fast as clk_core, it finds a different ``hrdata`` after 17 clock edges. ``make
mutant-105-proof`` runs the proof (about 4 minutes) and ``make mutant-105-proof-bad`` the failing variant
(about 15 s), both in CI.

The proof needs a steady hclk. Under a first model that allowed any two hclk edges at least two clk_core
edges apart, the checker found a port difference: a core reset of 4 hclk edges could pass mostly before
the core's internal reset rose, so that the slave never saw it. Section Resets therefore takes both
clocks at a steady period.

Mutants of the read handshake and the CTRL crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read handshake of this release and the CTRL crossing have their own set of mutants beside the random
draw of sign-off, one patch each in tests/eco_mutants, written against the patched copy of the RTL. ``make
eco-mutants`` runs them with scripts/eco_mutants.py at clk_core 1.25 and 1.111 ns. The script first passes
all twelve runs on the unmutated copy at both periods, then applies each patch to a copy of its own, builds
the testbench with 4 threads, two copies at a time, and runs the twelve runs at each period. A mutant is
killed at a period when a run fails or runs past 60 s, and counts as killed only when it is killed at both.
The script fails when a patch does not apply, a build fails, the unmutated copy fails a run, a mutant
survives at one period alone, or a mutant survives both without a proof. A full pass took 16 minutes beside
a sign-off run, and 15 of the 17 mutants are killed at both periods.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Change
     - First check that fails
   * - 01 answered inverted
     - the slave takes a request as open when its levels match
     - ordering, a counter read never ends
   * - 02 start without answered
     - the slave toggles the request while one is open
     - resets, the first read after hresetn cuts a counter read ends a wait state early
   * - 03 request reset by hresetn
     - hresetn clears the request level, as in release 1.0
     - resets, the first read after hresetn takes a wait state too many, in the read sweep and in
       STATUS after hresetn in traffic
   * - 04 request kept in core reset
     - the slave keeps its request level while it sees the core in reset
     - resets, the first OKAY read after a core reset's release takes a wait state too many
   * - 05 address at every access
     - the slave loads the read address at every access, also while a request is open
     - survives, see below
   * - 06 held address not loaded
     - a read that waits for an open request starts with a stale address
     - resets, the first read after hresetn returns another counter
   * - 07 started stuck high
     - the slave takes every read as started
     - resets, the first read after hresetn returns the cut read's value
   * - 08 started stuck low
     - the slave never takes a read as started
     - ordering, a counter read never ends
   * - 09 data without started
     - a waiting read ends on the answer to the cut read's request
     - resets, the first read after hresetn returns the cut read's value
   * - 10 request as level
     - the core answers while the synchronized request is high, not on a toggle
     - ordering, a counter read after cnt_clear is released gives a stale count
   * - 11 acknowledge stuck
     - the core never toggles the acknowledge
     - ordering, a counter read never ends
   * - 12 address on any idle cycle
     - the core loads the address in every idle cycle
     - survives, see below
   * - 13 data outside lookup
     - the core loads the holding register in every cycle
     - ordering, a counter read after cnt_clear is released gives a count from after its lookup edge
   * - 14 no ERROR in core reset
     - a core read while the core is in reset is not an ERROR at decode
     - resets, a read around a core reset's release answers ERROR after 2 wait states, or OKAY with
       the stale value
   * - 15 pools leave reset late
     - the credit pools leave reset one edge after ``egr_cu_ready`` rises
     - latency, and in resets the first update's three completions are not granted
   * - 16 hresp kept by hresetn
     - hresetn leaves hresp alone
     - resets, STATUS after hresetn in traffic, hresp high in the first cycle after hresetn cuts an
       ERROR response
   * - 17 ro_en two stages late
     - the synchronizer of ro_en has four stages, so ro_en acts one clk_core cycle past the latest point
     - ordering, the CTRL crossing phase, a completion passes a posted write after ro_en was cleared

Mutants 14, 15 and 16 stand for the three direct checks of this release: the ERROR answer of a core read
while the core is in reset, the first credit update after a core reset, and STATUS in the first cycle after
hresetn alone. No other check fails on mutant 16. Mutants 05 and 12 change no port for the following
reasons.

- Mutant 05. A request is open at an access only after hresetn has cut a read. The new address may then
  be taken by the core for the cut read's request, but the slave ignores that answer, since its own
  request has not started, and then starts its own request from the held address, which the same access
  loaded with the same value. Reading a core register has no side effect.
- Mutant 12. The core uses its address only in LOOKUP. It enters LOOKUP from IDLE at the edge at which it
  sees a request open, and at that edge both versions load the same read address, which is stable while
  a request is open. Neither loads it in LOOKUP.

Own scripts
~~~~~~~~~~~

Each script below was seen to fail once on a bad input kept in tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Check and result
   * - scan shift simulation
     - shifts 512 bits through the 8 chains of the placed or routed netlist and checks them at the
       outputs. All 8 pass: chains 0 to 6 of 1,436 or 1,437 clk_core flops and chain 7 of 54 hclk
       flops.
   * - four-state reset simulation
     - starts the netlist from unknown values, applies both resets at minimum length and checks that no
       control output is unknown for 400 clk_core cycles after. It passes.
   * - floorplan and settings check
     - outline, macro rows and keep-outs, pins, layers, the reserved M7 stripes (1,144 of 3,384 tracks),
       scan flops, scan enable tree and chain balance on the placed design. Every check passes except
       the feed points, whose sources the sign-off configuration does not give yet.
   * - M7 strap share
     - the share of free M7 tracks that the straps take, at most a quarter (see Stack and power grid)
   * - shapes above M7
     - no GDS shape on V7, M8, V8, M9 or V9. The routed GDS has none.
   * - SLVT share
     - the SLVT share of the instances against its limit (see Scan and clock gating), at every stage
       of the flow. Release 2.0's routed block has 3.7% (Run 32).
   * - makefile graph
     - every file that a rule needs has a rule or is committed, and the README's make commands run
       through ``make -n -j3`` from an empty build folder. It passes.

Figures at RTL freeze
---------------------

The RTL is frozen at commit 62e5b7d, the last commit that changed its logic. From here an RTL change
needs a reason from a report, a review or a failing test, and its commit names that reason. Since the
freeze, commit 521ea7f corrected one comment of ``tlp_ahb_slave`` after the hresetn sweeps of the resets
runs failed, and changed no logic.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure at freeze
     - Value
   * - synthesized cells, ``HEAD_DEPTH`` 2
     - 58,258
   * - synthesized standard-cell area
     - 8,117.1 um2
   * - the same with each flop at its scan flop's area
     - 8,969.5 um2
   * - macro area
     - 3,949.6 um2
   * - core at 46% and 1.6:1, width by height
     - 213.138 by 133.380 um, 28,428 um2
   * - die, width by height
     - 216.594 by 135.540 um, 29,357 um2

Release 2.0 RTL changes
-----------------------

Release 2.0 keeps every register, port and cycle of release 1.1's RTL. Three changes shorten paths that miss
clk_core at 1.111 ns in release 1.1's routed layout (Run 25: release 1.1's failing endpoints at 900 MHz). They
change only how a next state is formed, so every register takes the same next value from the same register
and input values as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Module
     - Failing family in Run 25
     - Change and reason
   * - ``tlp_queue``
     - staging bookkeeping: ``return_count``, ``window_valid`` and ``delay_count`` to ``stage_read``,
       ``stage_count`` and the staging clock gate enables
     - Synthesis built the arrival count, the window fill, the ring total and the clamp of each pop count
       as a chain of adders, with five full adders among the 22 cells of the worst path. These counts
       have two or three bits, so each is now decoded to one-hot form, and every sum, difference and clamp
       of them is a table of AND and OR terms. A direct write needs an empty read pipeline, so its room
       test is a table of the window, staging and return counts alone and does not wait for the
       occupancy sum of all five counts.
   * - ``tlp_queue``
     - staging bookkeeping: ``window_valid`` and ``delay_count`` to ``bank_count``
     - The bank count steps by the bank writes less the fetches, and both settle late from the room tests.
       The two low bits now take the step, the upper six bits are prepared one up, one down and unchanged,
       and the carry or borrow of the low bits picks one, so no 8-bit ripple follows the room tests.
   * - ``tlp_ingress``
     - ingress held count: ``port_desc`` to ``held``
     - The held count of each queue steps by the headers taken less the entries that left. The headers
       taken settle after the type decode and the full test, and the ripple of seven full adders behind
       them is replaced by the same low-bit step and select.

The credit update (``update_data`` and ``update_pool`` to ``pool_data``) and the arbitration loop keep
release 1.1's RTL. The update's depth is one 13-bit sum of the pool, the update and the heads' credits, which
synthesis maps as a ripple whatever form the RTL gives it, and the loop cannot be computed a cycle ahead.
Both are left to the threshold-voltage and sizing steps of the layout.

You prove the changes with ``make rtl-equivalence``. It reads release 1.1's RTL from commit 835df91 and
proves the RTL equal to it at every port and register, register by register with the clock gates read as
enables, at ``HEAD_DEPTH`` 2 and again at 3. ``make rtl-equivalence-bad`` runs the same proof on a copy whose
staging clamp stops one entry short (``tests/equivalence/staging_clamp_one_short.patch``) and passes only
when the checker ends with a difference at ``stage_read``. The proof holds for release 2.0's and 2.1's RTL
(run it at commit e387bd3). The corrected RTL below differs from it by design.

The corrected layout (Run 41) changes the RTL in two places, each for a check of the locked testbench that
failed on release 2.1: ``tlp_ingress`` drives ``ing_ready`` from the region reset itself (section Resets),
and ``tlp_queue`` judges room for each pop count of the cycle (section Queues). Both change cycles at the
ports, so they are judged by the testbench, the queue term proofs and the pipeline model, not by
equivalence.

Terms that the queue never sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-hot tables hold a term for every pair of operand values that the operand widths allow, and some
pairs never occur. A mutant in such a term changes no port, so no testbench can catch it, and the proof of
sign-off's mutant check runs on the whole block and can stay undecided. Sign-off's draw on this RTL left one
such survivor in its draw over all modules:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Why the term is never set
   * - 30
     - queue 3, term (3, 0) of ``delayed_arrival_decoded`` takes the inverse of its delay operand, so it
       is set by a return count of 3 with a delay count other than 0
     - ``return_count`` is ``fetch_count`` one cycle later, and a fetch takes at most two entries, so the
       return count never reaches 3

You prove both bounds with ``make queue-term-proof``, on ``tlp_queue`` alone in
``tests/formal/queue_term_harness.sv``. The harness starts in reset, allows a reset at any step, and keeps
the port rules of the queue: lane 1 writes only with lane 0, a pop takes valid heads alone, and the queue is
never sent more than 128 entries. The banks give free read data and the staging clock gates stay open,
because no count reads entry data. The return count below 3 and the staging input of at most 4, for each
pop count, are proved at ``HEAD_DEPTH`` 2 and 3, so every term that needs more is never set, that of
mutant 30 included. Three reach tasks must fail, and each reaches its term within 9 cycles of reset: a
return count of 2 with a delay count of 2, 4 arrivals into staging, and a staging count of 4 with 2
arrivals.
``make queue-term-proof-bad`` applies ``tests/cases/queue_fetch_three.patch``, in which a queue fetches three
bank entries wherever two fit, and passes only when both bounds fail.

The draw over control logic left mutant 100, which holds counter 31's clock gate open and is the change of
release 1.0's mutant 101 above. ``make mutant-equivalence`` proves it equal with each clock gate read as the
enable of its flops, and ``make counter-gate-proof`` proves every count output equal again with the gate's
latch modelled, one counter a task, and fails as it must on a copy that loses counter 31's events
(``make counter-gate-proof-bad``).

Re-issue priority
~~~~~~~~~~~~~~~~~

The testbench passes all 12 of its runs at clk_core 1.111 ns with the re-issue priority held at group 0, so
it does not see the order in which the rotation of section Arbitration takes two groups that can be chosen in
one cycle. ``tests/directed/reissue_rotation_tb.sv`` makes that tie at the ports. It parks a record in group 2, then sends a posted write of VC0 at beat edge e whose pool has a header
credit and no data credit, and pays pool 0 at edge e + s and pool 3 at edge e + s + 1. The write parks in
cycle e + 2 and is written at the end of e + 3, so with s = 2 both records can first be chosen in cycle
e + 4. With s of 0 or 1 the write is granted without parking, and with s of 3 or 4 it is chosen a cycle
before the record of group 2. Before each case a record of one group is re-issued alone, which sets the
group chosen last.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group chosen last
     - Order at s = 2
   * - 0 or 1
     - group 2 first, then group 0
   * - 2 or 3
     - group 0 first, then group 2

For every s and each of the four groups the test checks the order, the park and re-issue counters of
every group, and that STATUS and ERROR read 0 at the end. ``make directed`` runs it in both simulators and
must pass. ``make directed-bad`` runs it on a copy with ``tests/cases/arbiter_reissue_mask_idle.patch``,
whose arbiter moves the re-issue priority only in cycles without a selection and so keeps group 0 first,
and must fail. CI runs both.
