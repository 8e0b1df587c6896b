tlp_order Specification
=======================

tlp_order is the TLP ordering engine of one x16 port of a ten-port PCIe 6.x switch. It takes up to two
52-bit header descriptors per cycle from the link layer on the west edge, stamps each with its place in
the arrival order, queues it by type and virtual channel (VC), and grants up to two per cycle to the
central switch core on the east edge. A header that the PCIe ordering rules do not let pass an older one
is held until it may go. The block is one flat level on ASAP7 with a seven-layer stack (M1 to M7), runs
clk_core at 800 MHz at SS (0.63 V, 100 C) and holds 18 register-file macros.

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
cycle that starts at e + 2. The only stage that may have to be added is a register on the grant lanes
(see Floorplan), which delays every grant by one cycle and leaves the rest unchanged.

The loop of the design is stage A. Every grant changes the next cycle's heads, pools and tables, so the
pass or hold decision for all sixteen heads, the choice of up to two grants and the update of pointers,
pools and tables are made in one cycle. Stamp comparisons that can be formed a cycle ahead, from the next
state of the windows and the scoreboard summary, are registered to keep that cycle short.

Queues
------

Each queue has two fakeregfile_64x64 banks (bank 0 even entries, bank 1 odd entries, 64 each) and a flop
part of eight entries. The flop part is a window of ``HEAD_DEPTH`` fixed registers, entry 0 being the
oldest, followed by a staging buffer of ``8 - HEAD_DEPTH`` entries. The arbiter reads window entries 0
and 1 straight from their flops.

Writes. A header goes to the flop part while the flop part has room and no entry of the queue is in a
bank or in flight from a bank. Otherwise it goes to the bank that the write pointer's parity names, so the
two headers of one beat always go to different banks. Room is judged from the registered count of the
flop part, which still counts the entries granted in the current cycle. Entries leave strictly in order,
flops first, then banks.

Reads. In cycle t the queue decides from registered occupancy alone, never from the current
arbitration, whether to fetch one or two bank entries. The read address and enable are registered at the
end of t, the macro samples them at the end of t + 1, and the read data is valid in t + 2 and enters the
staging buffer, or the window directly, at the end of t + 2. An entry counts in its bank from the edge
that loads its write registers, and the macro writes it one edge later, so its first read reaches the
macro one edge after its write and never in the same cycle.

Every macro input comes from a register placed in the macro's pin channel (address, enable and data) and
the write masks are tied high, since every write is a whole entry. This keeps the hold buffers that the
macro inputs need at the fast corner out of the loop.

Why eight flop entries. A queue that drains a backlog from its banks must give two entries every cycle.
The fetch decision in cycle t sees a flop count that still includes the two entries granted in t, and
two earlier decisions are still in flight, with four entries that arrive at the ends of t and t + 1. To
issue its own two reads it must be sure of room for them at arrival, so the flop part needs
2 + 4 + 2 = 8 entries. With fewer the decision must skip cycles, the window runs dry between reads, and a
single posted stream falls to about half the rate.

Window entry 0 is valid whenever the queue holds an entry, because a header is written to a bank only
behind flop entries and the fetch keeps the flop part from running dry. An RTL assertion checks this.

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
by queues 6 and 7, which is never compared. Dropped headers take no stamp.

A posted header P is older than a header H of the same VC exactly when ``(H.stamp - P.stamp) mod 4096``
lies in 1 to 2047. Stamps order a VC's headers against its posted writes only. Non-posted and completion
headers need no order among themselves beyond their queues, and no VC waits for another.

The comparison is exact while every live posted write of a VC lies less than 2048 numbers behind
``psn_next``. The span of a VC is ``(psn_next - oldest live posted stamp) mod 4096``, where the oldest live
posted write is the older of posted window entry 0 and the oldest parked posted record of the VC. The span
is 0 when neither exists. When the span reaches 1792, the block holds back the header credit returns of
the VC's posted queue. It keeps counting them and releases them once the span falls below 1792.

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

A zero flag shows its count as it was one edge earlier. A posted header is counted at e + 1 and its flag
changes at e + 2, which is the first edge at which a younger header can be in a window, so a stale flag
can only delay a pass. A table can hold a head that might pass (two IDs in one bucket, or younger writes
in the bucket), but never lets pass a head that must wait.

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
cycle in which any queue head is granted, the priority starts at the queue after the highest-priority
queue that was granted. Lane 1 is used only together with lane 0.

Parking, re-issue and starvation
--------------------------------

The scoreboard is the pair of fakeregfile_32x46 macros, ``sb_lo`` holding bits 45:0 and ``sb_hi`` bits
91:46 of 32 records of 92 bits, written and read at one address. A record holds the queue entry in bits
63:0, the queue number in bits 66:64 and the ID bucket in bits 71:67, and the rest is written as zero.
Each group of eight records is a FIFO. A flop summary holds, per record, the valid and in-flight bits,
the stamp, the bucket, the data credits, ro and ido. The summary is what the heads check against.

Park. In a cycle, window entry 0 of queue 0, 1, 3 or 4 parks when CTRL.park_en is set, it passes its
ordering checks, its pool has a header credit but less data credit than it needs, its group has room, its
queue is not starved and its pool is not reserved. At most one head parks per cycle, chosen by a rotating
priority over the four groups. At the end of the park cycle p the summary takes the record and the
record's write registers load, and the macros write it at the end of p + 1. The entry leaves its queue,
and its credit is owed to the link layer.

Re-issue. In cycle t, at most one group head is selected, by a rotating priority over the groups, among
those that are not in flight, have no other record of their group in flight, were parked in cycle t - 2
or earlier, and whose pool holds a header credit and the record's data credits. The selection reserves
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
zero when the record becomes head. From the cycle after the count reaches 256, the group's queue is
starved. It grants no head and parks nothing until the record has left. Its pool can then only grow, so
the parked record is eventually paid for once the switch core returns credit.

Credit pools and returns
------------------------

Credit pools 0 to 7 follow the queue numbers. Each holds an 8-bit header count and a 12-bit data count,
both cleared by reset. A grant spends one header credit and its data credits at the end of its cycle, a
re-issue selection reserves them at the end of its cycle, and a park spends nothing. An update from the
switch core is registered at the edge that takes it and added at the next edge, together with that
cycle's spends. A result above 255 or 4095 is held at that limit and sets ERROR.pool_overflow.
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
     - 1.25 ns
     - 10 ns
     - every core flop, the rclk and wclk pins of the 18 macros, the clock gates
   * - hclk
     - 4 ns
     - 10 ns
     - the AHB slave and CTRL

The two clocks are asynchronous. Every signal that crosses between them goes through a synchronizer
wrapper (``tlp_sync``, two stages) or is held stable while a synchronized qualifier is high.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Crossing
   * - CTRL bits
     - hclk to clk_core
     - one synchronizer per bit, without reset, so each bit acts alone
   * - read request
     - hclk to clk_core
     - synchronizer
   * - read word address
     - hclk to clk_core
     - held from the request's rise until the handshake is idle, taken one cycle after the core sees
       the request
   * - read acknowledge
     - clk_core to hclk
     - synchronizer
   * - read data
     - clk_core to hclk
     - held while the acknowledge is high
   * - core reset state
     - clk_core to hclk
     - synchronizer
   * - rst_core_n
     - input to clk_core
     - three-stage synchronizer

Crossing paths are bounded by a maximum delay of one clk_core period, and every qualified bus is taken
at least one destination cycle after its qualifier is seen.

Four-phase read. A read of STATUS, ERROR or a counter runs as follows, with hreadyout low until the last
step:

#. The slave registers the word address and raises the request.
#. The core sees the request through its synchronizer, takes the address, loads the addressed register
   into a holding register and raises the acknowledge.
#. The slave sees the acknowledge through its synchronizer, ends the transfer with the holding register's
   value and lowers the request.
#. The core sees the request low and lowers the acknowledge.

The slave starts a new request only once it has seen the acknowledge low. After hresetn and after an
abort, it also waits until any acknowledge that was on its way through the synchronizer has been seen.
If the slave sees the core in reset while it waits for the acknowledge, it aborts the read with an ERROR
response.

Resets
------

``rst_core_n`` is asserted asynchronously by the chip. A three-stage synchronizer of plain flops
(``tlp_reset_sync``, scan flops in layout) samples it, and two pipeline stages carry the synchronized
reset to four regions (ingress, queues, grant path, registers and counters) as a synchronous reset. Every
region has the same depth, so the whole core enters and leaves reset at one edge. Clock gates open while
their region is in reset, so gated registers clear too.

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
  cycle to end a read in flight with ERROR.
- hresetn acts at hclk edges. Two cycles give every hclk register a reset edge with one to spare.

The synchronizers of the core's CTRL copy have no reset. A core reset lasts longer than their two stages,
so the core leaves reset with the current CTRL value.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH, whose QN output inverts the chain). The RTL has the ports ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` and drives ``scan_out`` to zero, and the chains are stitched in
layout. Chains 0 to 6 hold the clk_core domain and are balanced among themselves to within one flop, and
chain 7 holds the hclk domain, which is too small to balance with them. No chain ends on the first stage
of a synchronizer. The macros have no scan. In shift mode both clocks run at 10 ns with ``scan_en`` high,
and ``rst_core_n`` and ``hresetn`` are held high.

Clock gates sit behind the wrapper ``tlp_clock_gate`` around ICGx1_ASAP7_75t_L (pins CLK, ENA, SE, GCLK),
with SE driven by ``scan_en``. They gate the counters, the ID-table buckets, the scoreboard summary and
the staging buffers. Synchronizers sit behind ``tlp_sync`` (two stages, a parameter for three), and the
macros behind ``tlp_sram_64x64`` and ``tlp_sram_32x46``.

Flops and clock buffers are LVT, and SLVT is kept to at most 32% of the instances.

Floorplan
---------

Outline. The outline is a rectangle of 1.6:1, long east to west, sized for 46% utilization at floorplan,
counted as signoff counts it (cells, taps and macros over the core). Hold buffers are inserted after the
clock tree and are left out of that count. The first outline comes from the architecture's area figures,
corrected for two changes that the design review made.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Item
     - Area (um2)
   * - standard cells of the architecture with 6,560 flops, at its usual mix of 0.09 um2 a logic cell
     - 6,100
   * - 2,300 more flops in windows and staging, since a queue has eight flop entries instead of four,
       each a scan flop of 0.36 um2 with about four selecting cells
     - 1,700
   * - 1,350 registers on the macro inputs, which the architecture's count leaves out, each with about
       one cell
     - 620
   * - standard cells at floorplan
     - 8,400
   * - 16 fakeregfile_64x64 of 8.36 by 28 um and 2 fakeregfile_32x46 of 6.08 by 16.8 um
     - 3,950
   * - taps, two end caps a row and one each 25 um, about 5,300 of 0.03 um2
     - 150
   * - total at floorplan
     - 12,500

The core needs 12,500 / 0.46 = 27,200 um2, which at 1.6:1 is about 208.5 by 130.3 um. With a margin
of 1.728 um east and west (27 M7 tracks) and 1.08 um north and south (4 rows), the first die is about
212 by 132.5 um, which keeps 1.6:1. The west zone then takes 29 um and the east zone 44 um. The
floorplan script computes the outline from the synthesized area by the same rule, and RTL freeze fixes it
(see Figures at RTL freeze). The hold buffers, 300 to 900 um2, bring the routed utilization to 47 to 49%.

Macro rows. The macros lie in two rows, flush with the north edge (VC0 queues and UIO request) and the
south edge (VC1 queues and UIO completion). From west to east each row holds the UIO, posted, non-posted
and completion queues, so a column holds the north and south queue of one class. The two banks of a
queue stand side by side, bank 0 MY and bank 1 R0, with their M4 pins facing a shared pin channel of
17.064 um. After halos of 1.5 um this leaves rows of 14 um in the channel, which still get taps. A row of
four pairs is 135.1 um long.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Zone
     - Contents
   * - west zone
     - ingress and C registers, classifier, stamps, hold-back detection, owed-credit counters and the
       ``ing_cr_count`` register, next to the west pins. It takes 40% of the width left beside the macro
       rows.
   * - pin channels
     - each queue's window, staging and macro input registers, between its two banks
   * - central channel
     - the 74 um between the macro rows. It carries the write bus east, the ID tables beside the
       non-posted and completion columns, and in its middle, between the posted and non-posted
       columns, the arbiter with the credit pools and the scoreboard summary. The pools stay with the
       arbiter because the loop reads and writes them every cycle.
   * - east zone
     - the two scoreboard macros side by side on the south edge with their own pin channel, the
       re-issue register, the credit-update register and the egress registers next to the east pins.
       The AHB slave and the counters sit in the north-east corner under the AHB pins.

Grant lanes. The two 64-bit lanes form a tree, not a chain. Each column ORs the selected window entries
of its north and south queues, the four column results join at the arbiter, and from there the lanes run
east to the egress registers, where the re-issue register joins lane 0. The lane selects come from the
end of the loop, so placed timing decides whether the lanes need a register of their own. If they do, each
column registers its result and the empty-queue latency grows by the one cycle that tlp_order Interface
allows.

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
     - 0.12 um, 5.4 um per rail, 2.4 um over the macros
   * - M6
     - horizontal
     - straps
     - 0.288 um, 2.7 um per rail
   * - M7
     - vertical
     - straps in the middle of the free gaps, VDD and VSS alternating
     - 0.544 um, one per period

An M7 strap of 0.544 um with its spacing takes 11 of the 56 free tracks of a period, which is 20% and
within the quarter. The dense M6 takes about a quarter of its tracks, so the channel's buses go on M4
first. Each rail's feed points lie on its M7 straps at a 40 um pitch, with rows of them through both
macro rows.

Static drop must stay within 3% per rail, which is 21 mV at 0.7 V, at the workload's power. The 16
fakeregfile_64x64 draw 2 mW each and the 2 fakeregfile_32x46 1.2 mW each, 34.4 mW together, and the logic
adds about 10 mW. That is 63 mA per rail, so the grid from the feed points to the cells must stay below
about 0.33 ohm on average. The macros alone draw 49 mA, which is why feed rows run through both macro
rows.

Budgets
-------

Loop. The period of 1,250 ps less 40 ps of setup uncertainty, 20 ps of clock derate (5% of about 400 ps
of clock path that launch and capture do not share), 75 ps of clock to Q and 25 ps of setup leaves 1,090
ps. The 5% derate on the data path brings this to 1,038 ps of logic and wire. A loaded LVT stage takes 34
to 41 ps at SS, so with 100 ps of wire the loop holds 22 to 27 stages. The arbiter is designed for 22.

Flops at HEAD_DEPTH 2 (HEAD_DEPTH 3 changes the count by a few control bits):

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Group
     - Flops
   * - windows and staging, 8 queues of 8 entries of 64 bits, with pointers and counts
     - 4,350
   * - queue macro input registers, 16 macros of 78 inputs
     - 1,250
   * - scoreboard macro inputs, re-issue register, summary of 32 records of 30 bits, group pointers and
       wait counters
     - 1,200
   * - ID tables, 4 x 32 x 8 counters and 128 zero flags
     - 1,150
   * - counters, 41 of 32 bits, with their event registers
     - 1,370
   * - ingress and C registers, stamps, owed credits
     - 370
   * - pools and update register, arbiter state, egress registers
     - 350
   * - AHB slave, CTRL, crossings, reset synchronizer and region stages
     - 220
   * - total
     - 10,260

Area. 8,400 um2 of standard cells at floorplan and 3,950 um2 of macros, as derived under Floorplan.

Instances. The architecture's 47,000 after placement (fill and taps aside, several thousand hold buffers
on macro inputs included) grows by about 11,500 for the added flop entries (a flop and about four cells
per bit) and 2,700 for the macro input registers, to about 61,000. The hold buffers rest on the macros'
typical-only Liberty with 50 ps of hold and are an estimate.

Pins. The west edge has 123 pins, the east edge 147 and the north edge 114, 384 in all. tlp_order
Interface lists them.

Verification
------------

The ordering protocol is model-checked in Murphi before its RTL is written, in one model of the messages
and one of the pipeline, cycle by cycle. A reference model in Python gives the expected grants. The
self-checking testbench is written from this document and tlp_order Interface by someone other than the
RTL's author, and its link-layer and switch-core models keep the rules stated here. Its runs are named by
``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - workload
     - sustained rate in and out, activity for power, a VC0-posted-only phase of 2 grants per cycle from
       one queue
   * - latency
     - empty-queue latency, alone and with posted writes and completions mixed
   * - ordering
     - every rule of the table, entry 1 with entry 0 granted and with entry 0 parking
   * - park
     - parking, one park per cycle, re-issue timing, in-flight marking, starvation
   * - credit
     - pools, spends, reservations, updates in the grant cycle, saturation, credit returns
   * - holdback
     - a held non-posted pool over more than 4,096 posted stamps, the hold-back threshold, release
   * - regs
     - every register, response and meeting case of the AHB slave
   * - resets
     - each reset alone and both together at minimum length, mid-traffic, in each cycle of a read,
       and an access in the first cycle after each reset
   * - faults
     - reserved types, full queues, protocol errors at the ports

RTL assertions check that window entry 0 is valid whenever a queue holds an entry, that no pool goes
below zero, that the scoreboard takes at most one write per cycle and that no record is selected twice.

Figures at RTL freeze
---------------------

The outline is fixed at RTL freeze from the synthesized area by the rule under Floorplan. The
synthesized cell area, flop and instance counts and the frozen outline are recorded here then, and they
replace the estimates above as the basis of the sign-off limits.
