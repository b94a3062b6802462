Plan of tcs
===========

The block
---------

``tcs`` is the texture-clause fetch sequencer of a shader core. There is one
in each of the GPU's 48 shader cores, between the clause sequencer to the
north, the register file to the west and the texture unit to the east. It
takes texture clauses from the sequencer, gathers each thread's coordinates
(and, for gradient fetches, its gradients) from the register file, sends
sample requests to the texture unit on a credit link, collects the results in
whatever order they come back and writes them into the register file. When the
last result of a clause has been written, the block wakes the ALU clause that
waits on it. A 544-bit memory-fabric bus to the next core also crosses the
block from north to south on its own clock, through exactly two flop stages.

The block is one flat level in ASAP7 at 800 MHz, with about 50,000 standard
cells and 16 SRAM macros. A0 is the first tapeout. B0 is a metal-only respin
of A0 for the texture unit's next stepping, and both are delivered. What is
seen at the ports and in the configuration registers is specified in
Interface of tcs. This plan says how the block is built and why it is built
that way.

The block sustains one 64-thread sample fetch every 16 cycles, or one every
32 cycles for a gradient fetch. It keeps ``WAVE_SLOTS`` clauses in flight (32
planned, 24 to 48 accepted) and up to 256 request beats.

An example clause
~~~~~~~~~~~~~~~~~

The easiest way in is to follow one clause. Say the sequencer sends a clause
of two fetch words for register-file wavefront 5, with wake token 0x0123 and
all 64 threads active.

.. list-table::
   :header-rows: 1

   * - Word
     - Kind
     - Coordinates
     - Gradients
     - Destination
     - Component mask
     - Return format
   * - 0
     - plain
     - r8
     -
     - r10
     - xyzw
     - 1 (in place)
   * - 1
     - gradient
     - r9
     - r12
     - r14
     - xy
     - 0 (packed)

The clause arrives as two beats on ``seq_in``. The header carries the word
count (one less than two), the wavefront, the wake token and the execution
mask. The second beat carries word 0 in its low half and word 1 in its high
half. Intake takes the header once a wavefront slot is free, say slot 3. It
writes word 0 into fetch-word bank 0 and word 1 into bank 1, both at address
``{3, 0}``, and loads the slot's beat count with 8 + 16 = 24.

Gather then walks word 0 over the eight thread groups. For group ``g`` it
asks the register file for ``{5, 8, g}`` and writes the answer (eight threads
of vec4 FP32, 1,024 bits) into a free row of the gather buffer. Once the row
is written the slot is ready, and issue sends the beat with a tag from the
free list, say tag 40, and one texture credit. The texture unit answers tag
40 at a time of its choosing. Return writes the 1,024 data bits at address 40
of the return-data SRAMs. Write-back later reads them together with tag 40's
descriptor (wavefront 5, register 10, group 0, mask xyzw, format in place),
writes register ``{5, 10, 0}`` with every component of every active thread,
puts tag 40 back on the free list and counts slot 3 down to 23.

Word 1 is a gradient fetch. For each group, gather reads r9 and then r12 into
two rows, and issue sends the pair as a coordinate beat and a gradient beat.
The texture unit answers the coordinate beat with data and the gradient beat
with a completion that carries none. The data beat writes r14.x and r14.y of
each active thread (packed format, so x gets ``r[0]`` and y gets ``r[1]``),
and the completion is counted without a write. When the 24th beat has been
written or counted, the slot's count is zero, ``seq_wake_valid`` pulses with
token 0x0123, and slot 3 can take a new header from the next cycle.

Order within a clause
~~~~~~~~~~~~~~~~~~~~~

Fetch words of a clause are sent in word order and the beats of a word in
group order, but that is all the order there is. Returns come back in any
order, and gather for word 1 overlaps write-back for word 0. Accesses by
different words of one clause are therefore unordered, and no word may read
or write a register component that another word of the same clause writes.
In the example, word 1 could not take its coordinates from r10, and it could
not write r8. A fetch that depends on another goes in a later clause, which
the sequencer issues after this clause's wake. The same holds between two
clauses of one wavefront that are in flight together. The rule is kept by the
software that builds the clauses, and the block does not check it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``sclk``
     - 1.25 ns (800 MHz)
     - 35 ps
     - 8 ps
     - everything but the pass-through
   * - ``fclk``
     - 1.0 ns (1.0 GHz)
     - 30 ps
     - 8 ps
     - the two pass-through stages

The two clocks are asynchronous, and no signal crosses between them. Setup is
checked at the slow corner (SS, 0.63 V, 100 C) and hold at every corner, the
fast one included. The only asynchronous inputs are the two reset pins, each
through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - Resets
   * - ``func``
     - each at its own period
     - 0
     - free
   * - ``shift``
     - both at 10 ns (100 MHz)
     - 1
     - held inactive

Resets
~~~~~~

Each domain has its own active-low reset pin (``srst_n`` for ``sclk``,
``frst_n`` for ``fclk``). The pin enters a two-flop synchronizer in its own
domain, and every other flop of that domain takes a synchronous reset from
the synchronizer's output. We use synchronous resets because the ASAP7 scan
flops have no asynchronous reset. The exact cycles in which a domain is held
in reset are given in Interface of tcs, section Clocks and resets.

A reset of ``sclk`` alone returns every configuration register to its reset
value, empties every wavefront slot, fills the free list with all 256 tags,
clears the outstanding bits and the gather rows, and loads the credit counter
with the reset value of CREDITS. The SRAM contents are not reset. That is
safe because every location is written before it is read (fetch words at
intake, gather rows by their answer, return data by its return, descriptors
through the queue or its bypass). While the domain is in reset and in the
first cycle after, every valid and ready output of the ``sclk`` interfaces is
low and every input is ignored. The sequencer, the register file and the
texture unit share ``srst_n``, so both ends of the credit link restart
together and no transfer is carried across the reset. The pass-through keeps
running.

A reset of ``fclk`` alone clears both pass-through stages, so ``fab_out``
reads zero until new data has passed. Data in flight on the bus is lost. The
``sclk`` domain keeps running.

Units and pipeline
------------------

The RTL is one module per file. Every SRAM, clock gate and synchronizer sits
behind a wrapper.

Intake
~~~~~~

``seq_in`` is registered at the pin, and the registered beat enters a
two-entry skid buffer. ``seq_in_ready`` is a flop, high while the skid buffer
can take every beat that may still arrive. The decoder takes one beat a cycle
from the buffer. A header waits until a wavefront slot is free (a bitmap with
a find-first), then writes the slot's wavefront, wake token and execution mask
and clears its beat count. Each fetch-word beat writes its two words into the
two fetch-word SRAMs at the same address, the even word into bank 0 and the
odd word into bank 1, at address ``{slot, word[2:1]}``. It adds 8 (plain) or
16 (gradient) to the slot's beat count for each valid word. After the last
word beat the slot becomes active. Configuration packets go to config.

Slots
~~~~~

Each wavefront slot holds its busy and active flags, wavefront, wake token,
execution mask, word count, current word index, the current fetch word (read
once from the fetch-word SRAMs when the slot moves to a new word), current
thread group, gather state, the gather rows of its next beat or pair, and the
remaining-beat count. The count is loaded at intake with the clause's total
beats and counted down only at write-back, so the wake can come only after
the last beat of the last word, however long issue is held up in between.

Gather
~~~~~~

Gather picks, round-robin, one active slot a cycle whose next beat has no rows
yet. It reserves one row (plain) or two rows (gradient pair) from the free-row
list of the 64-row gather buffer and sends one or two register-file read
requests (coordinate register, then gradient register) through the request
register. The rows of requests already sent wait in an in-order queue, since
the register file answers in order. Each answer is registered at the pin,
staged once more, and written into its row. The extra stage tells issue one
cycle ahead whether the gather SRAMs are taken by a write. When every row of a
slot's next beat or pair is written, the slot is ready for issue.

Issue
~~~~~

Issue is the one-cycle loop. Each cycle it picks one ready slot round-robin
and checks, in the same cycle, the enable, a credit, a free return slot, room
in the descriptor queue, and that no gather write takes the gather SRAMs. It
then takes the tag from the free list, decrements the credit and free counts,
reads the gather row and pushes the beat's descriptor. A picked slot keeps the
pick until its beat has been sent, and the round-robin pointer moves past it
only then.

A gradient pair is picked only when the gather SRAMs are free in this cycle
and the next (the staged answer shows it) and two descriptor-queue entries are
free. The grant then stays on the slot for the second beat in the next cycle.
In A0 the first beat needs one credit and one free return slot, so the second
beat can still wait for a credit or a slot while no other slot is picked. B0a
raises that threshold to two, so that credits and return slots are then the
only stalls and neither can fall between the beats. Because the pick is held,
credits and return slots build up to two while a pair waits, and plain beats
of other slots cannot take them one by one.

The credit counter and the free-return-slot count are plain binary registers.
The free list is a FIFO of tags, full at reset. The row data is read from the
gather SRAMs, and the next cycle loads it with the header into the request
register at the pin.

.. list-table:: Issue of one beat, counted from the cycle of the pick
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - Pick a ready slot, or keep the held pick. Check the enable, credits,
       free return slots, descriptor-queue room and that the gather SRAMs are
       not written. At the closing edge the tag is taken, both counts fall,
       the gather row is read and the descriptor is pushed.
   * - 1
     - Row data leaves the gather SRAMs and is joined with the header. For a
       pair, the second beat is picked in this cycle under the same grant.
   * - 2
     - ``tex_req_valid`` and ``tex_req_data`` stand at the pins.

Return
~~~~~~

A return beat is registered at the pin. In the next cycle its tag is checked
against the outstanding bits. An outstanding tag clears its bit, writes its
data into the eight return-data SRAMs (one per thread) at the tag's address and
joins the returned queue, which keeps arrival order. A return beat always wins
its SRAM cycle, since the link cannot be stalled. A tag that is not
outstanding is dropped, and that condition is a kept net for B0b.

Write-back
~~~~~~~~~~

In a cycle with no return write, write-back takes the oldest returned tag and
reads its descriptor and its data in the same cycle. The descriptor comes from
the descriptor SRAMs, or from the descriptor queue while it is still queued
there. Write-back has priority on the descriptor SRAMs, and the queue writes in
the cycles in which write-back does not read. The next cycle the
component-mask crossbar places each thread's vec4 by component mask and return
format, and the beat enters a two-entry write buffer whose head is the
write-port register. Write-back picks only while the buffer has room for
everything already picked. The head leaves at each edge with ``rf_wr_ready``
high, and a beat with an empty mask leaves without a write. In both cases the
tag returns to the free list and the slot's count goes down by one. When the
count reaches zero the wake register is loaded with the token and the slot is
freed.

``rf_wr_ready`` and ``rf_rd_req_ready`` are the only inputs that are not
registered at the pin. Each drives the load enable of its output register in
the cycle in which it arrives, so that a beat is never lost or sent twice.

Wake path
~~~~~~~~~

The wake budget is 8 cycles, from the edge that samples the last return beat
of a clause at the pins to the edge after which ``seq_wake_valid`` is high,
with ``rf_wr_ready`` high and no other return waiting. The stages are numbered
by the edge at which they end. The pick at edge 3 registers the tag that
addresses both SRAM groups in the next cycle, which the input register has
already shown to be free of a return write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - Input register samples ``tex_ret_valid`` and ``tex_ret_data``
   * - 2
     - Tag check, return SRAM write, outstanding bit cleared, tag joins the
       returned queue
   * - 3
     - Write-back pick of the oldest returned tag
   * - 4
     - Descriptor and data SRAM read
   * - 5
     - Crossbar into the write-port register, ``rf_wr_valid`` high after it
   * - 6
     - Write accepted with ``rf_wr_ready`` high, count reaches zero
   * - 7
     - Wake register loaded, ``seq_wake_valid`` high after it

Edge 7 comes six cycles after edge 1, which leaves two cycles of the budget
for a further register stage if an SRAM path or the crossbar does not close
at 800 MHz. The margin exists only because ``rf_wr_ready`` acts on the
write-port register directly. A registered ready would cost a cycle here and
break the valid/ready handshake (Design review of tcs, DR-6).

Config
~~~~~~

Configuration writes and reads come from intake in order. Reads answer through
a fixed pipeline into the ``seq_rsp`` register. The registers are listed in
Interface of tcs, section Configuration.

CREDITS resets to 32, and the credit counter starts there. Config accepts a
CREDITS write only while issue is disabled (CONTROL.enable is 0), every credit
has come back (the counter equals CREDITS) and the value lies from 2 to 64. It
then sets CREDITS and loads the counter with the new value in the same cycle.
Any other write to CREDITS is ignored. This way the counter can never disagree
with the free entries of the texture unit. A credit that arrives while the
counter already equals CREDITS is not added and sets STATUS[0].

STATUS[1] is reserved for B0b. In A0 it reads as zero from a tie cell.

Pass-through
~~~~~~~~~~~~

``fab_in`` is registered in a stage in the north band and again in a stage in
the south band, both on ``fclk`` and reset from ``frst_n``. There is no other
logic on the bus.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Contents
   * - fetch
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - fetch words, banked by word parity
   * - gather
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - gather buffer, 64 rows of 1,024 bits
   * - desc
     - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.0
     - one 68-bit descriptor per return slot, split in two halves
   * - ret
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - return data, one macro per thread of the group, 256 return slots

The macros cover 2 x 702 + 4 x 1,556 + 2 x 375 + 8 x 1,404 = 19,600 um2. All
their pins sit on the left edge on M4. Their Liberty views are typical only,
so every timing figure through them is an estimate and carries a 10% derate.
Every SRAM input needs about 50 ps of hold margin at every corner, and there
are 2,400 such inputs (148 on the fetch group, 1,056 on gather, 88 on desc
and 1,104 on ret, clocks left out).

A descriptor holds the wavefront slot, the register-file wavefront,
destination register and thread group, the thread mask, the component mask
and the return format.

SRAM access budget
~~~~~~~~~~~~~~~~~~

The macros are single-port, so each takes one access a cycle. The macros of
one group are always accessed together, so each group behaves as one
single-port memory. Per fetch, the three busy groups see these accesses.

.. list-table::
   :header-rows: 1

   * - Group
     - Writes by
     - Reads by
     - Plain fetch
     - Gradient fetch
   * - gather
     - register-file answers
     - issue
     - 8 + 8 = 16
     - 16 + 16 = 32
   * - ret
     - return beats
     - write-back
     - 8 + 8 = 16
     - 16 + 16 = 32
   * - desc
     - issue, through the queue
     - write-back
     - 8 + 8 = 16
     - 16 + 16 = 32

A gradient fetch has twice the beats, and the completion beats still take a
return write and a write-back read, so every group needs exactly 16 or 32
cycles a fetch. The fetch-word SRAMs see one write and one read per word, so
they are lightly loaded and set no limit.

The rates are reachable only if no group loses a cycle, which is not
automatic. Two of the writers cannot wait. The register file's answers come
when it sends them, and return beats come when the texture unit sends them.
The readers fit around them. Issue learns one cycle ahead, from the staged
answer, whether the gather SRAMs are free, and reads the gather row in the
other cycles. Write-back reads the return data in every cycle without a
return write. The descriptors are the hard part. Write-back reads the
descriptor and the data in the same cycle, so at full load the descriptor
SRAMs are free only in the cycles that return writes hold. Issue produces its
descriptors in its own cycles, which the gather answers set and which have
nothing to do with the returns. If issue wrote its descriptors directly, issue
on even cycles and returns on odd ones would leave write-back no cycle at all
(Design review of tcs, DR-5).

The descriptor queue decouples the two. Issue pushes into it, and the queue
writes into the descriptor SRAMs in any cycle in which write-back does not
read. Write-back keeps priority because a cycle it loses is lost to the return
group as well. When write-back has been reading in every cycle for a while,
or a return comes back soon after its request, the descriptor of a returned
tag can still be in the queue. The bypass then gives write-back the queued
entry. If a bypassed entry stays in the queue, its tag can be freed, issued
again and queued a second time, and the bypass must then take the younger of
the two.

The steady state of a plain stream looks like this, with returns on odd
cycles. If the returns move to even cycles, write-back and the queue swap
places, and each queued descriptor waits one cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
   * - gather
     - answer write
     - issue read
     - answer write
     - issue read
   * - ret
     - write-back read
     - return write
     - write-back read
     - return write
   * - desc
     - write-back read
     - queue write
     - write-back read
     - queue write

Port budgets and pins
---------------------

Every data and valid port on the ``rf_``, ``seq_`` and ``tex_`` interfaces is
registered next to its pin with no functional logic between. Hold delay cells
and the reset gate of a valid bit may stand between pin and register. The
budgets count from the mean clock arrival at the port registers, with a
hold-side minimum of 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output loads 5 fF. What is left inside the block is the period less the
outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside
     - Inside
   * - register file, read and write
     - ``sclk``
     - 450 ps
     - 1,250 - 450 - 35 = 765 ps
   * - sequencer
     - ``sclk``
     - 550 ps
     - 1,250 - 550 - 35 = 665 ps
   * - texture request and return
     - ``sclk``
     - 625 ps
     - 1,250 - 625 - 35 = 590 ps
   * - pass-through
     - ``fclk``
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - every port in ``shift``, scan ports in both modes
     - either
     - 40% of the period
     - 60% less uncertainty

The 765 ps of the register-file interface also carry the two ready inputs,
whose load enables fan out to 1,074 flops (write) and 18 flops (read request)
through a buffer tree.

Pin counts
~~~~~~~~~~

The pin count comes straight from the widths in Interface of tcs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
   * - sequencer (160 + 16 + 32 data, 4 valid and ready)
     - north, east half
     - 212
   * - clocks and resets
     - north, east half
     - 4
   * - register-file read (1,024 + 17, 3 valid and ready)
     - west, upper 128 um
     - 1,044
   * - register-file write (1,024 + 32 + 17, 2 valid and ready)
     - west, lower 148 um
     - 1,075
   * - texture request (1,088, valid, credit)
     - east, upper 92 um
     - 1,090
   * - texture return (1,056, valid)
     - east, lower 184 um
     - 1,057
   * - pass-through in
     - north, west half
     - 544
   * - pass-through out
     - south, west half
     - 544
   * - scan (enable, 32 in, 32 out)
     - south, east half
     - 65

The ``sclk`` interfaces have 212 + 1,044 + 1,075 + 1,090 + 1,057 = 4,478
ports, and with the 1,088 ports of the pass-through the block has about 5,500
data ports. With clocks, resets and scan there are 5,635 pins. The west edge
carries 2,119, the east edge 2,147, the north edge 760 and the south edge 609.

Pins on the west and east edges go on M4 and M6, the horizontal layers, and
pins on the north and south edges on M5 and M7, the vertical ones. In the
ASAP7 technology LEF, M4 and M5 have a pitch of 0.048 um and M6 and M7 a pitch
of 0.064 um, so each um of edge offers 20.8 + 15.6 = 36.5 tracks on its two
layers. We take the edge lengths as the core's, which is conservative.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Tracks
     - Pins
     - Share of tracks
   * - west, register-file read
     - 128
     - 4,667
     - 1,044
     - 22%
   * - west, register-file write
     - 148
     - 5,396
     - 1,075
     - 20%
   * - east, texture request
     - 92
     - 3,354
     - 1,090
     - 32%
   * - east, texture return
     - 184
     - 6,708
     - 1,057
     - 16%
   * - north, west half
     - 110.5
     - 4,029
     - 544
     - 14%
   * - north, east half
     - 110.5
     - 4,029
     - 216
     - 5%
   * - south, west half
     - 110.5
     - 4,029
     - 544
     - 14%
   * - south, east half
     - 110.5
     - 4,029
     - 65
     - 2%

The texture-request segment is the densest. Even with a free track between
neighbouring pins it is at 65%. On M4 alone, with a free track between pins,
it would offer only 958 places for 1,090 pins, which is why the side edges
use both M4 and M6. The pin order is the design's own, written once by the
pin script and delivered as a table.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.25 times as tall as wide at 48% utilization, and
it is fixed at RTL freeze, so we size it from the cell area we expect after
routing rather than from synthesis. Sizing from synthesis would put the
routed design at 49 to 55% (Design review of tcs, DR-2).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells with scan
     - 7,500
   * - tap cells
     - about 260
   * - spare cells
     - about 210
   * - hold buffers on the 2,400 SRAM inputs
     - 350 to 870
   * - timing repair, 8 to 24% of cell area
     - 600 to 1,800
   * - expected routed cell area
     - 8,900 to 10,600, planned at 9,700
   * - macros
     - 19,600

At 48%, (9,700 + 19,600) / 0.48 = 61,000 um2. With a height of 1.25 times the
width, the width is the square root of 61,000 / 1.25, so the core is 221 x 276
um. The first placement confirms the cell area before the outline is frozen.

Macro groups
~~~~~~~~~~~~

The plan follows the data flow, and each SRAM group sits on the side where its
data arrives. The gather and return macros keep their pin edges to the west,
and the upper row of each group is mirrored (MX) so that the control pins of
both rows meet in the gap between them.

The gather group stands in the north-west corner under a 14 um band for the
first pass-through stage. It is two rows of two macros with the columns 20 um
apart, so that the east column's pins can be reached on M4 from the channel
between the columns. That is 2 x 33.25 + 20 = 86.5 um, about 90 um wide with
the keep-outs. The group fills the 114 um between the north band and the foot
of the read-pin segment, and its two rows of 46.8 um leave about 20 um of that
height for the gap between them and the keep-outs. Register-file read data is
staged in a strip along the upper west edge and written into the group. The
gather rows are read and carried east, above the return group, to the request
register along the upper east edge. The upper 128 um of the west edge (114 um
of group and the 14 um band) hold the read pins.

The return group stands in the south-east above a 12 um band for the second
pass-through stage. It is two rows of four macros with an 8 um channel at
each column, so 4 x (16.72 + 8) = 99 um wide and 2 x 84 + 4 = 172 um tall.
Return beats are registered along the east edge beside it and written in.
The read data is carried west to the component-mask crossbar and the
write-port register in a strip along the lower west edge, and the descriptor
SRAMs sit beside the crossbar, since their read feeds it.

The fetch-word SRAMs, intake, slot table, issue loop, credits, free list,
config and wake fill the north-east region above the return group. The issue
loop sits at the east edge beside ``tex_credit`` and the request register.
That region is 276 - 12 - 172 = 92 um tall, which is where the texture
request pins go.

The gather group spans 148 to 262 um in height and the return group 12 to
184 um, so they stand side by side over 36 um. There the west strip (about
10 um), the gather group (90 um), the return group (99 um) and the east strip
(about 8 um) take 207 of the 221 um.

Wires through the macro groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both 1,024-bit register-file ports cross the SRAM field from west to east,
under the north-south bus. At every vertical cut through a macro group
exactly 1,024 bus wires cross, because the lanes on one side of the cut still
need their write data and the lanes on the other side send their read data.
In the return group, a cut with ``m`` macro columns to its west carries
``m`` x 256 write bits and (4 - ``m``) x 256 read bits.

Over a macro only M6 is free for these horizontal wires, since M1 to M4 are
blocked and M8 carries power. The return group's 172 um offer 172 / 0.064 =
2,690 M6 tracks, so the bus takes 38% of them. The gather group's 114 um offer
1,780 M6 tracks, which would be 58%. The 20 um of that height that is not
macro (the gap between the rows and the keep-outs) adds about 20 / 0.048 = 416
M4 tracks and brings the share to 47%. The power straps on M6 take some of
these tracks too. The global-route congestion map judges the channel widths.

Pass-through bands
~~~~~~~~~~~~~~~~~~

The pass-through bus runs straight down the west half from ``fab_in`` to
``fab_out`` on M5 and M7, over the gather group. Its two stages are exclusive
placement regions in the north band (14 um) and the south band (12 um). The
544 scan flops of a stage take about 200 um2 of the 1,300 to 1,500 um2 of its
band in the west half. Cells cannot sit on the gather macros, so any repeater
the bus needs goes in the rows south of the gather group.

Power grid
----------

The grid has M1 rails along the rows, straps on M5 and M6 that also tie the
macros' M4 supply pins, and straps on M8 and M9. The block's supply pins are
on M9. Signal routing uses M2 to M7.

The static IR drop at the typical corner must stay within 2% on each rail,
which is 14 mV of the 0.70 V supply. The block is one flat level, so the 2% is
not shared with a lower level and is counted from its M9 pins. The shader
core's grid budgets its own drop on top. The macros draw 8 x 1.6 =
12.8 mW in the return group and 8 x 0.9 = 7.2 mW in the others, 20 mW or
about 29 mA in all. The return group is the densest load, with 18 mA in
99 x 172 um. The cell power comes from the workload run's activity and is not
known yet. Over the macro groups the M6 strap pitch must leave the 1,024
crossing wires their tracks, so the grid there should lean on the M5 straps,
which the crossing wires do not use.

Clock trees
-----------

``sclk`` has one tree for every ``sclk`` flop, clock gate and SRAM. The port
budgets count from the mean clock arrival at the port registers, so the
insertion delay does not cut into them, but the skew between port registers
and the flops behind them does. Port registers lie along all four edges, so
the tree is balanced across the whole core and the skew at port registers is
measured by our own script. The SRAM clock pins hang on the same tree as the
flops that feed them. A separate macro tree would clock the SRAMs well ahead
of their flops and turn the 50 ps hold margin of every SRAM input into a large
number of hold buffers.

``fclk`` has a small tree of its own for the two pass-through stages and its
synchronizer, about 1,090 flops in two bands 250 um apart. Its only internal
path is from the first stage to the second, so the skew between the bands
comes straight out of that path's 1 ns.

Scan, clock gating and spare cells
----------------------------------

Scan
~~~~

Every flop is a scan flop. The chains hold one clock domain each and are at
most 512 flops long. Chains 0 to 28 hold ``sclk`` flops and chains 29 to 31
the ``fclk`` flops. The ``fclk`` domain has 2 x 544 stage flops plus its
synchronizer, which needs three chains of about 364, since two chains would
exceed 512. The 29 ``sclk`` chains hold at most 29 x 512 = 14,848 flops.
Scan is swapped in after the floorplan and stitched by location after the
first global placement. ``scan_en`` gets its own buffer tree.

Clock gating
~~~~~~~~~~~~

Clock gates with a test enable (``ICGx*``, SE tied to ``scan_en``) gate the
wide data registers and each wavefront slot's state, so ``scan_en`` holds
every gate open in shift. The Vt mix is chosen by slack, with SLVT at most 28%
of cells.

Spare cells
~~~~~~~~~~~

A0 carries spare NAND2, NOR2, INV, MUX2, XOR2 and AOI22 gates, and spare scan
flops on existing clock leaves and chains. They make up at least 2.5% of
instances, which is about 1,250 cells at 50,000. Every type must lie within
20 um of any row site.

Clusters are placed by query on free row sites, on a grid of at most 27 um
pitch outside the macro groups. A site halfway between four grid points is
half a diagonal away from each, 27 x 0.707 = 19.1 um, which leaves almost a
micron of the 20 um for the cluster's own extent. The outermost grid lines lie
at most 13.5 um from the core edge, so sites at the edge are covered too. A
uniform grid misses sites in the macro channels, because grid points that fall
on a macro are lost (Design review of tcs, DR-10), so clusters are also placed
every 27 um along each macro channel. A site in an 8 um channel is then at
most 13.5 um along the channel and 8 um across it from a cluster, about 16 um.

The grid and the channels give roughly 100 clusters. For 1,250 spares that is
about 13 cells a cluster, for example two of each gate type and one scan flop.
One more cluster of every type sits inside the issue-loop region, within 5 um
of the credit and free-count logic, for B0a. Spare inputs are tied to tie
cells, so that an ECO rewires them on M2 and above.

B0 respin
---------

B0 is A0 with two changes made in metal only. No cell is added, moved or
resized, every layer through M1 matches A0, and each change uses at most 30
spare gates. Each change is a script on A0's routed database. The frozen A0
RTL and scripts stay as they are, so that make rebuilds that database. Any
RTL or test change for B0 is a patch in ``eco/`` that make applies to a copy.
The script finds its spare cells by query, disconnects their inputs from the
tie cells, connects them to the nets of the change, and reroutes only the
touched nets. B0 has its own sign-off configuration with the same limits and
a frozen table that holds the cells and the layers through M1 to A0. The
routed B0 netlist is proved equivalent to the patched RTL, and an XOR of B0's
layers through M1 against A0 must be empty.

B0a
~~~

In B0a the first beat of a gradient pair waits for two credits and two free
return slots instead of one. A0 already issues both beats of a pair under one
grant and picks a pair only when the gather SRAMs are free for both cycles
and two descriptor-queue entries are free. B0a therefore changes only the
threshold. The credit counter (7 bits) and the free-return-slot count (9
bits) are plain binary registers, so "two or more" is an OR of all bits but
the lowest, about 14 spare gates for both. A MUX2 on the send condition then
picks the new check for the first beat of a pair and the old one otherwise,
so B0a needs about 15 to 20 of its 30 gates. Because the pick is held, the
credits and return slots build up to two while the pair waits, and the pair
cannot starve. The smallest configurable credit count is 2, so a gradient
fetch can never hang.

B0a lies in the one-cycle issue loop. Spare gates on the 27 um grid can be 19
to 27 um away, and the extra wire and gates would cost 110 to 125 ps at SS
(Design review of tcs, DR-9). That is why the issue-loop cluster sits within
5 um of the credit and free-count logic, and why the issue loop keeps 130 ps
of setup slack at SS in A0 until B0a has been routed.

B0b
~~~

B0b adds a sticky status bit, set by a return to a tag with nothing
outstanding and read and cleared by a configuration read of STATUS. The
dropped-return condition of the return unit is a kept net in A0, so it
survives synthesis and can be tapped. The bit is a spare scan flop on an
existing ``sclk`` leaf and chain. Its next state is the dropped-return net OR
the bit held while no STATUS read clears it, a handful of gates. Its output
replaces the tie cell on the reserved STATUS[1] input of the read path.

Verification
------------

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from this plan and the
interface by someone other than the RTL's author. It drives the block through
its ports only, with protocol models of its neighbours, and checks it against
a reference model.

The reference model works at the transaction level. For each clause taken it
predicts every register-file write (address, mask and data after the return
format) and the wake token, and for each configuration read the response.
Writes of one clause may come in any order, so the checker matches each write
against the clause's outstanding set and accepts the wake only when the set is
empty.

The sequencer model sends clauses and configuration packets and keeps the
rule of Order within a clause. The register-file model answers read requests
in order after a random delay, holds the register contents, and drives both
ready inputs in random patterns. The texture model keeps CREDITS entries,
returns credits, answers beats in random order and latency (down to one
cycle), answers the second beat of a pair with a completion, and can send a
spurious return or an extra credit. It asserts that no beat is sent without a
credit, that no tag is reused while outstanding, and that no beat of another
slot comes between the two beats of a pair. The fabric model drives random
``fab_in`` values on ``fclk`` and checks ``fab_out`` two cycles later.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - ``+test=workload``
     - Sustained plain clauses over all slots, returns at random latencies of
       both parities, ports ready
     - Prints ``FIGURE fetch_cycles``, steady-state cycles per plain fetch, at
       most 16. Gives the activity for power.
   * - ``+test=gradient``
     - Sustained gradient clauses
     - Prints ``FIGURE gradient_fetch_cycles``, at most 32
   * - ``+test=latency``
     - One clause alone, ``rf_wr_ready`` high
     - Prints ``FIGURE wake_latency_cycles``, at most 8
   * - ``+test=pairs``
     - Gradient pairs against plain slots, credits and return slots held at 1
       and 2, register-file answers and a nearly full descriptor queue around
       each pick
     - No beat of another slot between a pair. In B0, the two beats in
       consecutive cycles and no wait between them.
   * - ``+test=stalls``
     - ``rf_rd_req_ready`` low and credits withheld for hundreds of cycles in
       mid-clause
     - No wake before the last beat of the clause is written
   * - ``+test=backpressure``
     - Random patterns on ``rf_rd_req_ready``, ``rf_wr_ready`` and
       ``seq_in_valid``
     - Every beat once and in order
   * - ``+test=ooo``
     - Returns in random order, latency down to one cycle, spurious returns
     - Writes match the model. Spurious returns change nothing (in B0 they set
       STATUS[1]).
   * - ``+test=full``
     - All wavefront slots busy, all 256 return slots out, gather buffer full,
       64 credits
     - ``seq_in_ready`` low until a wake, no deadlock, no tag reuse
   * - ``+test=config``
     - Every register, CREDITS writes inside and outside the allowed state
       and range, one credit too many, a STATUS read meeting a new event
     - Values and responses as specified, ignored writes change nothing
   * - ``+test=reset_sclk``
     - ``srst_n`` in mid-traffic with the neighbour models reset with it, and
       a transfer in the first cycle after the reset ends
     - Outputs low in reset and the cycle after, clean restart, pass-through
       unaffected
   * - ``+test=reset_fclk``
     - ``frst_n`` in mid-traffic, and new data in the first cycle after
     - ``fab_out`` zero until new data has passed, ``sclk`` side unaffected

The same runs are used on the synthesized and final netlists, and the sign-off
command adds its coverage and mutant checks. B0 runs the same testbench on the
patched RTL.

Other checks
~~~~~~~~~~~~

A short four-state simulation checks that no control output (every valid and
ready output, ``seq_wake_valid`` and ``seq_rsp_valid``) is unknown after
either reset, with the SRAM contents left unknown. A scan shift simulation on
the stitched netlist shifts a pattern through every chain in ``shift`` mode
and checks each chain's length. The equivalence check proves the synthesized
and the routed netlist equal to the RTL, and B0's routed netlist equal to the
patched RTL. Our own scripts measure utilization, aspect ratio, SLVT share,
spare-cell spacing, port-register skew and insertion delay, the scan chains
and flat timing, and the placed-design check holds the layout to the
floorplan (utilization, keep-outs, pin sides, macro orientation, chains,
routing layers).

Protocol models
~~~~~~~~~~~~~~~

The credit link and the tagged out-of-order return are a main job of the
block, so they are model-checked before the issue, return and write-back RTL
is written. One Murphi model covers the messages between the block and the
texture unit (requests, credits, returns, completions), and another covers the
issue, return and write-back pipeline cycle by cycle with the slot table, the
free list, the descriptor queue and its bypass, and the clause counts. Both run
at the smallest size at which requests collide, with ``make model``, and each
counterexample becomes a directed case in one of the testbench runs.

Not yet done
------------

Nothing in this plan has been measured yet. The cell area, the utilization
and the wake and throughput figures are estimates until the first synthesis,
placement and testbench runs, and every timing figure through an SRAM stays an
estimate because of the typical-only models. The protocol models have not
been written or run, so what they find and what their writer decides is not
in this plan yet. The cell power, and with it the IR drop, waits for the
workload run.

A count of the registers that this plan names gives about 18,000 ``sclk``
flops: 4,476 port registers, 320 in the skid buffer, 2,100 in the gather
staging and the second write-buffer entry, about 5,900 in the slot table,
4,100 in the free list and the returned queue (256 entries of 8 bits each),
and about 1,400 more in the gather lists, the outstanding bits, the
descriptor queue and config. That is more than the 14,848 that 29 chains of
512 can hold, and at 0.36 um2 a scan flop it is about 6,600 um2, most of the
7,500 um2 we planned for all synthesized cells. The first synthesis must
settle both figures before RTL freeze. If the count holds, either the large
queues become cheaper structures or the chain count and the outline grow.

The revision that the ID register reports in B0 is not specified. A0 reports
0xA0, and a new value in B0 would be a third metal change, rewiring tie cells,
which the respin does not list.

Interface of tcs, section Texture request interface, says that the two beats
of a pair leave in consecutive cycles. That holds in B0. In A0 the second beat
can still wait for a credit or a return slot, as Issue above describes, and
only the rule that no beat of another slot comes between them holds. Until
the interface is corrected, the testbench checks consecutive cycles in B0
only.
