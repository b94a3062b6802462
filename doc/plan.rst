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

The block is one flat level in ASAP7 at 800 MHz with 16 SRAM macros, and
from release 1.4 one layout also serves a 900 MHz speed grade. The
requirements estimated about 50,000 standard cells. In the release run
(commit 470d902) synthesis gives 40,981 cells at 32 wavefront slots, and the
routed design holds 59,058 once spare cells, clock trees and repair buffers
are in (release sign-off record, and the routed checks of that build). A0 is
the first tapeout. B0 is a metal-only respin of A0 for the texture unit's
next stepping, and both are delivered. What is seen at the ports and in the configuration
registers is specified in Interface of tcs. This plan says how the block is
built and why.

The block sustains one 64-thread sample fetch every 16 cycles, or one every
32 cycles for a gradient fetch. The rates hold with both register-file ports
ready, credits back within 2 cycles and returns 6 to 40 cycles after their
requests, with 8-word clauses in every slot. A stream that mixes plain and
gradient fetches takes at most 16 cycles per plain fetch plus 32 per gradient
fetch. The block keeps ``WAVE_SLOTS`` clauses in flight (32, see Wavefront
slots below) and up to 256 request beats.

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
half. Intake takes the header once a wavefront slot is free, say slot 3, and
writes the execution mask into both fetch-word banks at row 255 - 3 = 252.
The word beat writes word 0 into bank 0 and word 1 into bank 1, both at row
``{3, 0}``, hands the slot word 0's gradient flag and registers, and adds
8 + 16 = 24 to the slot's beat count.

Gather then walks word 0 over the eight thread groups. For group ``g`` it
asks the register file for ``{5, 8, g}`` and writes the answer (eight threads
of vec4 FP32, 1,024 bits) into a free row of the gather buffer. A cycle after
the row is written the slot is ready. Issue reads the row, word 0 from bank 0
and the execution mask from row 252 of bank 1, takes the tag at the head of
the tag ring (say 40) and a texture credit, and sends the beat. The texture
unit answers tag 40 at a time of its choosing. Return writes the 1,024 data
bits at address 40 of the return-data SRAMs and puts 40 into the ring behind
the tags that arrived before it. Write-back later reads the data together
with tag 40's descriptor (slot 3, register 10, group 0, the group's eight
mask bits, mask xyzw, format in place), takes wavefront 5 from slot 3, writes
register ``{5, 10, 0}`` with every component of every active thread, and
counts slot 3 down to 23. Tag 40 can then be sent again.

Word 1 is a gradient fetch. The slot loads its gradient flag and registers
from bank 1 when word 0 is done. For each group, gather reads r9 and then r12
into two rows, and issue sends the pair as a coordinate beat and a gradient
beat. The texture unit answers the coordinate beat with data and the gradient
beat with a completion that carries none. The data beat writes r14.x and
r14.y of each active thread (packed format, so x gets ``r[0]`` and y gets
``r[1]``), and the completion is counted without a write. When the 24th beat
has been written or counted, the slot's count is zero, ``seq_wake_valid``
pulses with token 0x0123, and slot 3 is free for a new header.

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
     - 1.25 ns (800 MHz) or 1.111 ns (900 MHz)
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

``sclk`` comes in two speed grades, 800 MHz and 900 MHz, on one layout. The
constraints hold the period of each grade in one table,
``set sclk_grades {800 1250 900 1111}`` (grade, then period in ps), and
nothing else in them depends on the grade. Synthesis and layout leave
``TCS_GRADE`` unset and close the faster grade at 1.111 ns, so the layout
meets both. Every sign-off configuration names its grade in the variables of
its modes (``TCS_GRADE`` is 800 or 900), and so does every script that
writes or checks a hand-off view, which takes the grade from the file's
name. ``make grades`` writes the design descriptions of the 900 MHz
configurations from ``design.json`` with the period from the same table, so
that their testbench runs and the workload run clock ``sclk`` at 1.111 ns.
``fclk`` stays at 1.0 ns, and shift runs both clocks at 10 ns in either
grade.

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
domain, and every other flop of that domain takes a synchronous reset from it.
We use synchronous resets because the ASAP7 scan flops have no asynchronous
reset. The ``sclk`` domain leaves reset one edge after the synchronizer's
output falls, and the valid bits of its input registers stay blocked for one
edge more. That way no output rises before the third edge after ``srst_n`` is
sampled high, however the edges are counted, and nothing sampled in the first
cycle after the reset is taken. The exact edges are given in Interface of
tcs, section Clocks and resets.

A reset of ``sclk`` alone returns every configuration register to its reset
value, empties every wavefront slot, restarts the tag ring with all 256 tags
free, clears the outstanding bits and the free-row list, and loads the credit
counter with the reset value of CREDITS. The SRAM contents are not reset.
That is safe because every location is written before it is read (fetch words
and execution masks at intake, gather rows by their answer, return data by
its return, descriptors through the queue, ring rows by arriving tags). The
sequencer, the register file and the texture unit share ``srst_n``, so both
ends of the credit link restart together and no transfer is carried across
the reset. The pass-through keeps running.

A reset of ``fclk`` alone clears both pass-through stages, so ``fab_out``
reads zero until new data has passed. Data in flight on the bus is lost. The
``sclk`` domain keeps running.

Units and pipeline
------------------

The RTL is one module per file. Every SRAM, clock gate and synchronizer sits
behind a wrapper, and the round-robin arbiter of gather, issue and the
fetch-word loads is one shared module.

Intake
~~~~~~

``seq_in`` is registered at the pin, and beats are decoded one a cycle, from
a two-entry skid buffer while it holds any and else straight from the pin
register. ``seq_in_ready`` is a flop. It falls early enough that every beat
still in flight fits the buffer, and it also falls when no wavefront slot
would be left for a header among the beats that may arrive before intake
decides again. While ready is high that is two beats, so with every slot
busy ready stays high only while two or more word beats of the current
clause remain. While ready is low and the buffer is empty only one beat can
arrive, so one remaining word beat is enough, and ready then rises every
other cycle until the clause's last word beat is taken. With every slot
busy, intake therefore takes only the word beats of the current clause, and
configuration packets wait with the rest.

A header waits until a slot is free (a registered find-first over the busy
bits) and writes the clause's execution mask into both fetch-word banks at
row 255 - slot. Each fetch-word beat writes its two words at row
``{slot, word[2:1]}``, the even word into bank 0 and the odd word into bank 1.
A cycle after it is decoded the slot table adds 8 (plain) or 16 (gradient)
per valid word to the slot's beat count, and the first word beat also hands
the slot word 0's gradient flag and registers, so a new clause can start
gathering without a load from the SRAMs. After the last word beat the slot
becomes active. A beat of kind 01 outside a clause is consumed and does
nothing.

The fetch-word SRAMs serve issue first, then the slot table's word loads,
then intake's writes, so headers and word beats wait while either reads them.
Configuration packets wait only behind the beats ahead of them, and CONTROL
reaches issue from the decoder in the cycle in which it is decoded.

Slots
~~~~~

A slot keeps its flags (busy, active, word held, load pending, rows reserved,
rows outstanding, ready, second beat, clause issued), the wavefront, wake
token and last word index of its clause, the gradient flag and both registers
of its current fetch word, the current word and thread group, the row numbers
of its next beat or pair, and the remaining-beat count. The count is loaded at
intake with the clause's total beats and counted down only at write-back, so
the wake can come only after the last beat of the last word, however long
issue is held up in between.

When a slot finishes a word, a round-robin arbiter starts a load of its next
word from the fetch-word SRAMs. The load waits in a one-entry stage while
issue reads the SRAMs, and the next load enters as one leaves, so slots that
finish their words together reload at one word a cycle.

Gather
~~~~~~

Gather picks, round-robin, one active slot a cycle whose next beat has no
rows yet. The pick is held until one row (plain) or two rows (gradient pair)
are free in the 64-row gather buffer and two places are free in the
four-entry request queue. Holding it keeps plain beats from taking single
free rows one by one while a pair waits for two, which starved one clause for
384 beats at 48 slots. The slot reserves its rows from the free-row list, and
one or two read requests (coordinate register, then gradient register) go to
the request queue and on through the port register.

The free-row list is 64 places of 6 bits, each with its own clock gate. The
register file answers in request order, which is the order in which rows left
the list, so the list itself tells each answer its row. Each answer is
registered at the pin and then waits in one of two places until its row is
written. A write gives way to an issue read in the same cycle unless both
places are full and another answer sits in the pin register. The slot learns
of the written row a cycle after the write, which keeps the issue grant off
that path, and it is ready for issue once every row of its next beat or pair
is written.

Issue
~~~~~

Issue is the one-cycle loop. Each cycle it picks the next ready slot
round-robin and checks it after, holding the pick until the beat is sent. The
round-robin pointer moves past the slot only then. Every check comes from a
register: a credit, a free return slot, room in the 16-entry descriptor queue,
a gather-SRAM cycle free of a forced answer write, and the ring's head tag at
hand. Each slot's check is settled before the pick, and only the picked slot's
result travels through a one-bit tree beside the arbiter. Every counter's next
value is ready for both outcomes, so the send condition only selects.

A gradient pair keeps the pick through both of its beats. It is picked only
when the gather SRAMs are free in this cycle and the next (taken from the
registered state of the answer places), two descriptor-queue entries are free
and the ring's next place is at hand too (the second tag is held in a
register). Credits and return slots are then the only things the second beat
can wait for. In A0 the first beat needs one credit and one free return slot,
and the second beat waits for another if none is left. B0a raises the first
beat's threshold to two of each (see B0a). A pair whose first beat has left
sends its second beat even if CONTROL.enable falls in between, and a CONTROL
write acts from the cycle in which intake decodes it.

The credit counter (7 bits) and the free-return-slot count (9 bits) are plain
binary registers. The fetch-word SRAMs are read for the picked beat whenever
it may leave, judged without the picked slot's own check, so that the send
condition stays off their enables. A wasted read only costs intake and the
word loads that cycle.

The second beat of a pair reads only its gather row. Its fetch word and
execution mask are the first beat's, and so is every field of its header but
the tag and the second-beat flag. The request register still holds the first
beat's header when the second is built, because no other beat can come
between them, so the second header is taken from there. The header register
is clocked only in the cycle after a beat is sent (its clock gate opens on
the sent stage's valid), so a word load or an intake write that reads or
writes the fetch-word SRAMs while the second beat waits cannot change it. The fetch-word SRAMs
are then read once a pair, and in a run of pairs at one beat a cycle the word
loads get every other cycle (see Throughput of gradient streams below).

Every beat takes one place in the count of the descriptor queue, and a pair
still needs two free places before it is picked. The second beat's
descriptor joins the entry of the first (see Write-back), so its place comes
back at the edge that pushes it.

.. list-table:: Issue of one beat, counted from the cycle of the pick
   :header-rows: 1

   * - Cycle
     - What happens
   * - 0
     - Pick a ready slot, or keep the held pick, and check it. At the
       closing edge the tag leaves the ring's head, the credit, return-slot
       and queue-room counts fall, and the gather row, the fetch word (bank of
       the word's parity) and the execution mask (the other bank) are read.
       A pair's second beat reads the gather row alone.
   * - 1
     - The header is built from the fetch word, the group's eight mask bits
       and the tag, and joined with the row data. A second beat's header is
       the first beat's from the request register with its own tag. The
       descriptor is pushed, the tag is marked outstanding and the gather row
       goes back to the free-row list. For a pair, the second beat is picked
       in this cycle.
   * - 2
     - ``tex_req_valid`` and ``tex_req_data`` stand at the pins.

Return and the tag ring
~~~~~~~~~~~~~~~~~~~~~~~

A return beat is registered at the pin. Its eight data lanes are clocked only
while some tag is outstanding. In the next cycle its tag is checked against
256 outstanding bits. An outstanding tag clears its bit, writes its data into
the eight return-data SRAMs (one per thread) at the tag's address and joins
the ring. A return beat always wins its SRAM cycle, since the link cannot be
stalled. A tag that is not outstanding is dropped, and that condition is the
kept net ``u_return.ret_dropped`` for B0b.

The returned queue and the free list are one ring of 256 places. Write-back
takes returned tags oldest first, and every beat leaves the write buffer in
the order it was picked, so tags are freed in the order they arrived. The
sequence of free tags is therefore the sequence of arrived tags, and one ring
with three pointers holds both lists. The arrival pointer writes each tag
that comes back, the pick pointer follows it for write-back, and the take
pointer follows the pick pointer for issue. The free-return-slot count in
issue, not the ring, says how many tags may be taken.

The ring sits in descriptor macro 1, four tags a row (64 rows of 32 bits).
Arriving tags collect in a three-place row stage, and the fourth writes the
whole row. The pick and take pointers each keep the row under the pointer and
the row after it in two row buffers of their own, from which their head
registers load. A row write always wins the macro, and a stream whose pointer
row is missing reads before one that reads ahead. A place that the arrival
pointer has not reached since reset reads as its own index, which makes the
free list full at reset without writing the macro. The take side holds its
head and the place after it in registers, so a pair's second tag is known
before its first beat leaves.

Write-back
~~~~~~~~~~

In a cycle with no return beat, write-back takes the oldest returned tag and
reads its data and its descriptor in the same cycle, provided the write
buffer has a place for everything already picked. A head that leaves at this
edge counts as room, so ``rf_wr_ready`` enters the pick as well as the load
enable of the write-port register. That lets the write buffer get by with one
place behind the port register. The path from ``rf_wr_ready`` to the
write-back queue count is the block's worst setup path in the release run,
with +76.6 ps at SS (release sign-off record).

Descriptors wait in a 16-entry queue between issue and descriptor macro 0.
The queue writes its head into the macro in any cycle in which write-back
does not read it. If the returned tag's descriptor is still queued,
write-back takes it from the queue, the entry is marked dead (so a tag is
never queued twice) and the macro is left to the queue's head in that cycle.
Issue learns of a freed queue entry a cycle late, which keeps ``rf_wr_ready``
out of the issue loop.

The descriptor of a pair's second beat is the first beat's with a thread mask
of zero, so the two share one entry. The first beat's push writes the
descriptor and its tag and marks the entry as waiting for a second tag, and
the second beat's push adds that tag to the same entry. At the head the entry
writes the first descriptor, then the second (the first with the thread mask
cleared) at the second tag, and leaves once both are written or taken by
write-back. Write-back matches its tag against an entry's first tag only
while the first descriptor is live (pushed and neither written nor taken),
and against the second tag only from the second push until that descriptor
is written or taken. A stale tag left in an entry place from an earlier pair,
or a second tag equal to the first after the first was answered and freed,
therefore never matches. The second tag has a clock gate of its own, so the
second push leaves the first descriptor as it is. An
entry waits at the head while its second tag is still to come. That only
happens in A0 while a second beat waits for a credit or a return slot, and
write-back goes on meanwhile, since it finds every descriptor either in the
macro or among the queue's live entries.

.. list-table:: Descriptor, 30 bits at 32 slots
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - thread mask of the group, zero for the gradient beat of a pair
   * - ``[9:8]``
     - return format
   * - ``[13:10]``
     - component mask
   * - ``[16:14]``
     - thread group
   * - ``[24:17]``
     - destination register
   * - ``[29:25]``
     - wavefront slot (6 bits above 32 slots)

The wavefront comes from the slot table, since the slot stays busy until its
last beat is counted. The next cycle the crossbar places each thread's vec4
by component mask and return format, rebuilds the 32-bit write mask from the
thread and component masks, and loads the write buffer. The head is the
write-port register and one place waits behind it. The head leaves at each
edge with ``rf_wr_ready`` high, and a beat with an empty mask leaves without
waiting. A cycle after a beat leaves, its slot counts down and the
free-return-slot count goes up. When a slot's count reaches zero the wake
register is loaded with its token and the slot is freed.

``rf_wr_ready`` and ``rf_rd_req_ready`` are the only inputs that are not
registered at the pin. Each drives the load enable of its output register in
the cycle in which it arrives, so that a beat is never lost or sent twice
(Design review of tcs, DR-6).

Wake path
~~~~~~~~~

The wake latency is counted from the edge that samples the last return beat
of a clause at the pins to the edge after which ``seq_wake_valid`` is high,
with ``rf_wr_ready`` high and no other return waiting. The stages are
numbered by the edge at which they end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - Input register samples ``tex_ret_valid`` and ``tex_ret_data``
   * - 2
     - Tag check, return SRAM write, outstanding bit cleared, tag into the
       ring (and straight into the returned head when the ring holds no
       older return)
   * - 3
     - Write-back pick, descriptor and data SRAM read
   * - 4
     - Crossbar into the write-port register, ``rf_wr_valid`` high after it
   * - 5
     - Write accepted with ``rf_wr_ready`` high
   * - 6
     - Count reaches zero, wake register loaded, ``seq_wake_valid`` high
       after it

Edge 6 comes five cycles after edge 1, and the latency run measures 5 at
commit 3e03b3b and again in the release run. A return beat that arrives in
the cycle of the pick holds the return SRAMs and delays the pick by one,
which gives 6. The architecture
planned seven stages. Taking the pick from the registered head of the ring
joined the pick and the read into one stage. The three cycles left of the
budget in Interface of tcs, section Wake, were kept as room for a register
stage in case an SRAM path or the crossbar did not close once routed. The
routed layout closes without one (release sign-off record).

Config
~~~~~~

Configuration writes and reads come from intake in order. A packet is held in
a command register for a cycle, and a read answers through a read-data
register into the ``seq_rsp`` register, three cycles after intake decodes it.
The registers are listed in Interface of tcs, section Configuration.

CREDITS resets to 32, and the credit counter starts there. Config judges a
CREDITS write in the command register, by the rule of Interface of tcs,
section Configuration, and an accepted write loads the counter in the same
cycle. The credit overflow into STATUS[0] is judged in issue on the count
before that cycle's beat takes one.

STATUS[1] is reserved for B0b. In A0 it reads zero from the instantiated tie
cell ``u_config.u_spurious_tie``, which synthesis keeps together with the
gate that joins it into the read-data register.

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
     - fetch words banked by word parity, and each clause's execution mask
       in both banks
   * - gather
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - gather buffer, 64 rows of 1,024 bits
   * - desc
     - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.0
     - macro 0: one 30-bit descriptor per tag. Macro 1: the tag ring, four
       tags a row
   * - ret
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - return data, one macro per thread of the group, 256 tags

The macros cover 2 x 702.2 + 4 x 1,556.1 + 2 x 375.1 + 8 x 1,404.5 =
19,615 um2. All their pins sit on one vertical edge on M4. Their Liberty
views are typical only, so every timing figure through them is an estimate
and carries a 10% derate. Every SRAM input needs about 50 ps of hold margin
at every corner.

In the fetch-word banks, word rows take ``{slot, word[2:1]}``, which is rows
0 to 127 at 32 slots, and the execution masks take rows 255 - slot (224 to
255). The mask rows stay above every word row for up to 51 slots.

SRAM clocks
~~~~~~~~~~~

Each macro's Liberty view gives its clock pin 1.345 pJ on every rising and
every falling edge, whether or not the macro is enabled: 2.15 mW at 800 MHz,
34.4 mW for the 16 pins in every cycle. These, like every figure through the
SRAMs, rest on their typical-only views and are estimates. From release 1.2
each SRAM wrapper gates each macro's clock with the project's clock gate
(``tcs_clock_gate``, an ``ICGx1`` in the RTL), enabled by exactly that
macro's chip enable and held open by ``scan_en``, so a macro is clocked only
in a cycle with an access, and in every cycle of shift. The four gather
macros share one chip enable and the eight return macros another, while the
two fetch banks and the two descriptor macros each have their own; every
macro has a gate of its own. This is an RTL change after freeze (section
Status), made for the power goal of the sign-off configuration.

The enable shares below are counted on the RTL in the workload run, the run
whose activity gives the power at sign-off (``make sram_activity``, which
runs ``tests/power/run.sh``; the table is its output at the RTL of this
release). The saving is the idle share of the clock pin's power.

.. list-table:: SRAM enables in the workload run, 24,370 ``sclk`` cycles
   :header-rows: 1

   * - Macro
     - Enabled
     - Clock pin, every cycle
     - Saved if gated
   * - ``u_fetch_sram_0``, ``u_fetch_sram_1``
     - 55.5%, 55.7%
     - 2.15 mW each
     - 0.957, 0.953 mW
   * - ``u_gather_sram_0`` to ``3``
     - 98.0%
     - 2.15 mW each
     - 0.044 mW each
   * - ``u_desc_sram_0`` (descriptors)
     - 97.9%
     - 2.15 mW
     - 0.045 mW
   * - ``u_desc_sram_1`` (tag ring)
     - 36.5%
     - 2.15 mW
     - 1.367 mW
   * - ``u_ret_sram_0`` to ``7``
     - 99.0%
     - 2.15 mW each
     - 0.021 mW each
   * - all 16
     -
     - 34.4 mW
     - 3.67 mW

The two fetch banks and the ring save 3.28 mW and the 13 busy macros
0.39 mW. A gate costs less than the smallest saving: it takes the place of
the buffer that drove its SRAM's clock pin before, so the tree gains no cell,
and in the layout of release 1.2 the 16 gates, sized up to ``ICGx8DC``,
drew 0.21 mW in the workload run against 0.24 mW for the 16 buffers they
replaced in release 1.1 (sign-off power, per instance). Every macro is
therefore gated. In a core whose block is idle, each gate saves the whole
2.15 mW of its pin.

A macro that sees no edge holds its read data. The macros' simulation
models make read data unknown after an edge with the enable low, and that is
what lets the four-state check catch a path that uses read data from a cycle
without an access, because the unknown data reaches an output. Behind the
gate that edge never comes, so the models hold the old data and the check
would not see such a path. The four-state bench therefore makes a macro's
read data unknown 0.1 ns after each ``sclk`` edge at which the macro was not
read. That covers an edge that did not reach the macro, as an ungated
macro's model did, and also a write, after which the model gives the old
word at the write address, which no logic asks for. The bench counts the
cycles without an edge for each macro and fails if any macro has none. It
checks every valid and ready output after reset, and every data output in a
cycle whose valid is high (the write data under its mask).

Two short laps are followed by a long one of 80 random clauses, in which
returns come in any order and the write port is held low for 50 cycles and
then let go, in a pattern of 240 cycles. While write-back drains the returns
that piled up, it reads the descriptor macro in every cycle and the queue
cannot store, so a beat that returns at once finds its descriptor still
queued. The bench fails unless write-back takes such a descriptor, and a
waiting beat moves to the write buffer's head, each in a cycle whose macro
was not read. Each group has a bad input that the check must fail:

=============== ========================================= ==========================
Group           Bad input                                 Test
=============== ========================================= ==========================
fetch banks     the word capture reads the other bank     ``xcheck_idle_test``
descriptors     write-back takes the macro's word while   ``xcheck_queue_test``
                the queued copy is the one to use
tag ring        a row buffer loads read data without a    ``xcheck_ring_test``
                read
return data     the head loads return data over the beat  ``xcheck_waiting_test``
                waiting behind it
=============== ========================================= ==========================

A ring lookup that takes the read data without a read in flight passes the
check (``xcheck_ring_lookup_test``), because no lookup needs that data. The
take stream names itself in ``read_stream_q`` only after a granted read. The
pick stream asks for its far row three cycles or more before the pointer
needs it, so the lookup would need the stream to wait that long for a row,
and a row write holds a read back for one cycle only. The bench counts the
lookups that only unread ring data could answer and finds none. ``make
xcheck_ring_reach`` runs the return unit alone for a million cycles with the
ring port swept from idle to full, finds none either and sees no wait of the
pick stream longer than one cycle, and it fails on the row-buffer bad input.
That is shown by simulation and by reading, not proved, so for the tag ring
the rule is seen to work on the row buffers only (Design review of tcs,
SC-4).

In the four-state run the enables are unknown until the reset has acted, so
a gate passes an unknown clock. The models take a change to unknown as an
edge, and with the enable not 1 they write nothing and make read data
unknown, so nothing is hidden. The main testbench and gate simulation run
on the models as they are, so in them a macro behind a closed gate holds its
data, as a macro without a clock does.

In shift the gates are held open like every other gate of the block, so
that every clock sink sees the same shift clock and the shift-mode timing
covers the SRAMs' inputs as it did before. The macros then take a random
access in every shift cycle, which changes nothing that scan observes. How
the macros are tested in production is not part of this block's
specification, and no memory test path is built.

Descriptor macro 1 and the tag ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture split a 68-bit descriptor over both descriptor macros and
kept the returned queue and the free list in flops. That is a departure we
made to fit the block in its outline (Design review of tcs, C-1). At commit
af5c124 synthesis gave 67,435 cells and 23,304 registers at 32 slots, about
10,600 um2 of cells against the 7,500 um2 that the outline was sized for.
The two tag lists alone were 4,096 flops. Merged into one ring they were
still 2,048 flops with 256 clock gates and two 256-way multiplexers.

Two steps freed macro 1. The descriptor keeps the 8-bit thread mask and the
4-bit component mask instead of the 32-bit write mask, which write-back
rebuilds, and the wavefront comes from the slot table at write-back. The
descriptor then needs 25 bits plus the slot number, 30 or 31 bits for 24 to
48 slots, and fits macro 0. Since tags are freed in arrival order, the two
lists became one ring, which moved into macro 1 with about 250 flops of row
stage, row buffers and pointers around it.

SRAM access budget
~~~~~~~~~~~~~~~~~~

The macros are single-port, so each takes one access a cycle. The macros of
one group are accessed together, so each group behaves as one single-port
memory. Per fetch, the groups see these accesses.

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
   * - desc macro 0
     - the descriptor queue
     - write-back
     - at most 8 + 8
     - at most 16 + 16
   * - desc macro 1 (ring)
     - a row per four arriving tags
     - a row per four tags for each of pick and take
     - 2 + 4
     - 4 + 8
   * - fetch
     - headers and word beats
     - issue (each plain beat and the first beat of each pair), word loads
     - about 10
     - about 10

A gradient fetch has twice the beats, and the completion beats still take a
return write and a write-back read, so the gather and return groups need
exactly 16 or 32 cycles a fetch. A descriptor taken from the queue skips both
its write and its read, so macro 0 needs at most as many. The ring and the
fetch-word banks have cycles to spare. Issue reads both fetch-word banks for
each beat that needs a fetch word, which is why headers and word beats give
way to it.

The rates are reachable only if no group loses a cycle. Two of the writers
cannot wait. The register file's answers come when it sends them, and return
beats come when the texture unit sends them. The readers fit around them.
Gather holds up to two answers, so issue can read in the cycles between, and
write-back reads in every cycle without a return write. Write-back reads the
descriptor and the data in the same cycle, so at full load macro 0 is free
only in the cycles that return writes hold. Issue produces its descriptors in
cycles that the gather answers set, which have nothing to do with the
returns. If issue wrote its descriptors directly, issue on even cycles and
returns on odd ones would leave write-back no cycle at all (Design review of
tcs, DR-5). The queue decouples the two, and sixteen entries absorb bursts
of returns.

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
   * - desc macro 0
     - write-back read
     - queue write
     - write-back read
     - queue write

Every gather access is used at full rate, so the rate sits on its bound and
any bubble shows. The testbench therefore measures the rate as the gather
group's work (see Sustained runs under Verification). With the RTL of commit
db822f6 and the testbench of commit 9ff672e the workload run measures 16.00
cycles per plain fetch and the gradient run 32.00 per gradient fetch under
each return-latency condition of those runs (returns 6 to 40 cycles after
their requests), with no idle gather cycle within the measurement's error.

Throughput of gradient streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the bound every cycle of the gather SRAMs is a row write or a beat read.
A cycle with neither is lost for good, and it can only come when no answer
waits for its row and issue cannot send. In a trace of the gradient run at
the RTL of commit 4a04c24 (a scratch copy of the testbench that counts every
gather cycle), all 63 such cycles over seeds 1 to 6 were a pair waiting for
two free places in the descriptor queue. Two things lead there.

First, gradient slots finish their words in step, and each then loads its
next word through the one-entry load stage, which waits while issue reads the
fetch-word SRAMs. Issue used to read them for every beat, the second beat of
a pair included, so a run of pairs at one beat a cycle blocked the loads
altogether (64 to 96 blocked cycles in each window). A slot without its word
asks for no rows, so the answers stop, the ready rows drain at one beat a
cycle and the descriptor queue fills. With one read a pair, the loads get
every other cycle of such a run. In the same trace the blocked cycles fell to
4 to 8 a window and the lost cycles from 63 to 5, all five in seed 6.

Second, the queue drains slowly just when issue runs fastest. The return
group is as full as the gather group: each beat takes a return write and a
write-back read, completions included, so once write-back has fallen a few
tags behind after a burst of returns, it has no spare cycle to catch up and
reads macro 0 in every cycle without a return beat. The queue then writes
only in the cycles with a return beat, one entry per return, and holds about
as many entries as there are beats at the texture unit. A run of beats at one
a cycle adds one entry a cycle and takes off one every other cycle. In the
trace, a 32-place queue reached 17 places in the worst window (seed 6), so 16
places cannot absorb it. The count is also conservative by one place, since
issue sees a freed entry a cycle late. Telling issue in their own cycle of
the frees that do not depend on ``rf_wr_ready`` saved only 22 of the 63 lost
cycles, so we kept the late count. The second beat's descriptor carries
nothing of its own but its tag, so the pair now takes one entry. The same
worst window then needs 9 entries, and at commit db822f6 no cycle is lost on
seeds 1 to 6. The
pair check is unchanged: it still asks for two free places, so the second beat
never waits for the queue (Design review of tcs, R2-1).

Each entry grows by the second tag and a flag, and one more flag marks the
newest entry while it waits for its second tag: 145 flops, and write-back
compares 16 more tags. Synthesis gives about 144 um2 more with the macros
(commit 9a864c8, before the waiting flags became one). A 32-entry queue would
have cost 624 flops, and skipping the completions' return writes, which
would give the return group room to catch up, a flag for each of the 256
tags. Write-back still runs about 20 tags behind in a gradient stream, which
keeps slots busy longer but costs no gather cycle.

Wavefront slots
---------------

``WAVE_SLOTS`` is 32. The requirements accept 24 to 48, and slots move size
more than anything else. We synthesized the RTL of commit d2cb52d at three
counts and placed the two candidates (run record Cell count against
WAVE_SLOTS).

.. list-table::
   :header-rows: 1

   * - ``WAVE_SLOTS``
     - Cells
     - Registers
     - Placed utilization
     - Setup WNS at SS (ps)
     - Issue loop at SS (ps)
   * - 24
     - 36,839
     - 12,896
     - not placed
     - not placed
     - not placed
   * - 32
     - 40,343
     - 13,560
     - 46.2%
     - 98.3
     - 145.0
   * - 48
     - 46,164
     - 14,915
     - 47.9%
     - -89.9
     - 87.3

Forty-eight slots come nearest the estimated 50,000 cells, but the
descriptor read into the write-port register misses setup and the issue loop
keeps less than the 130 ps that B0a needs, because the pick spans 48 slots.
At 24 slots each slot holds at most one gradient pair of rows, so no more
than 48 of the 64 gather rows can be in use and the gather buffer never
fills. The figures are from placement, without clock trees or hold repair.

Port budgets and pins
---------------------

Every data and valid port on the ``rf_``, ``seq_`` and ``tex_`` interfaces is
registered next to its pin with no functional logic between. Hold delay cells
and the reset gate of a valid bit may stand between pin and register. The
budgets count from the mean clock arrival at the port registers, with a
hold-side minimum of 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output loads 5 fF. What is left inside the block is the period less the
outside delay and the setup uncertainty. The outside delays are the same in
ns at both speed grades, so at 900 MHz every ``sclk`` interface keeps 139 ps
less inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside
     - Inside at 800 MHz
     - Inside at 900 MHz
   * - register file, read and write
     - ``sclk``
     - 450 ps
     - 1,250 - 450 - 35 = 765 ps
     - 1,111 - 450 - 35 = 626 ps
   * - sequencer
     - ``sclk``
     - 550 ps
     - 1,250 - 550 - 35 = 665 ps
     - 1,111 - 550 - 35 = 526 ps
   * - texture request and return
     - ``sclk``
     - 625 ps
     - 1,250 - 625 - 35 = 590 ps
     - 1,111 - 625 - 35 = 451 ps
   * - pass-through
     - ``fclk``
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
     - 570 ps
   * - every port in ``shift``, scan ports in both modes
     - either
     - 40% of the period
     - 60% less uncertainty
     - 60% less uncertainty

The register-file interface's budget also carries the two ready inputs.
``rf_wr_ready`` reaches the write-port register's clock gates and, through
write-back's pick, the return and descriptor SRAM enables. At 900 MHz the
texture interface keeps the least, and its outputs 451 ps inside the block.

Sign-off holds ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in
``shift``, so only the flow's own mode times it against the functional
clocks, into the scan multiplexers and the clock gates' SE pins, to keep its
tree short. The test controller switches ``scan_en`` at the shift clock and
never on a functional edge, so its time inside the block does not depend on
the grade. The flow therefore gives it a fixed 750 ps after the mean clock
arrival in ``sclk`` and 600 ps in ``fclk`` at every grade, which is what 40%
of the 800 MHz and 1 GHz periods left it. With 40% of the period, as before,
it kept +29.0 ps at 1.25 ns in release 1.3 and would miss by about 54 ps at
1.111 ns. On the final layout of release 1.5 it keeps +27.4 ps in the flow's
timing at SS, the worst path ending at
``u_sram_gather.u_gather_2_gate.u_icg/SE``.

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
     - west, below the reads
     - 1,075
   * - texture request (1,088, valid, credit)
     - east, upper 92 um
     - 1,090
   * - texture return (1,056, valid)
     - east, below the requests
     - 1,057
   * - pass-through in
     - north, west half
     - 544
   * - pass-through out
     - south, west half
     - 544
   * - scan (enable, 64 in, 64 out)
     - south, east half
     - 129

That is 5,699 pins: 2,119 on the west edge, 2,147 on the east, 760 on the
north and 673 on the south. Pins on the west and east edges alternate
between M4 and M6, the horizontal layers, and pins on the north and south
edges between M5 and M7, the vertical ones. The pin stage spreads each
interface evenly over its segment, in the order of the macro pins that its
bits use, and keeps north and south pins two tracks clear of the M5 and M7
straps. In the ASAP7 technology LEF, M4 and M5 have a pitch of 0.048 um and
M6 and M7 one of 0.064 um.

.. list-table:: Pin spacing on each layer, from the pin stage of commit 0e72e82
   :header-rows: 1

   * - Segment
     - Pins
     - Spacing (um)
     - M4 or M5 tracks
     - M6 or M7 tracks
   * - west, register-file read
     - 1,044
     - 0.245
     - 5.1
     - 3.8
   * - west, register-file write
     - 1,075
     - 0.275
     - 5.7
     - 4.3
   * - east, texture request
     - 1,090
     - 0.168
     - 3.5
     - 2.6
   * - east, texture return
     - 1,057
     - 0.348
     - 7.3
     - 5.4
   * - north and south, pass-through
     - 544 each
     - 0.33
     - 6.9
     - 5.2
   * - north, sequencer, clocks and resets
     - 216
     - 1.02
     - 21
     - 16
   * - south, scan
     - 129
     - 1.7
     - 35
     - 27

The texture-request segment is the densest, with a pin every 3.5 M4 tracks
and every 2.6 M6 tracks. On M4 alone it would need a pin every 1.75 tracks,
which is why the side edges use two layers. The pin order is the design's
own, written once by the pin stage and delivered as a table.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.25 times as tall as wide at 48% utilization, and
it is fixed at RTL freeze, so we size it from the cell area after routing
rather than from synthesis (Design review of tcs, DR-2). Utilization here is
the area of every cell and macro, fill and decap cells aside, over the core.

We first sized the core from the placed cell area of commit 0e72e82 and the
growth to routing seen in the first trial (+11.7%), which gave 220.752 x
275.94 um. At RTL freeze (commit 4daffd8) we took the routed cell area of
the layout of commit aa59ec1 instead, the last RTL routed on that core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after routing, with taps, spares, clock trees and hold
       buffers (layout of aa59ec1)
     - 9,484.9
   * - macros
     - 19,614.8
   * - sum
     - 29,099.7

At 48%, 29,099.7 / 0.48 = 60,624 um2 of core. The ratio holds for the die,
which is what chip integration places, and the core sits inside it with a
margin of 2.16 um (40 sites, 8 rows) on every side, which keeps the rows on
the die's grid. We take 1,020 rows of 0.27 um (275.4 um), so the die is
279.72 um tall and, at exactly 1.25, 223.776 um wide. That leaves a core of
4,064 sites of 0.054 um (219.456 um), 60,438 um2, and a die of 223.776 x
279.72 um (62,594 um2). The placed-design check holds the die's height to
within half a row of 1.25 times its width.

Bands and strips
~~~~~~~~~~~~~~~~

The floorplan follows the data flow, and each SRAM group sits on the side
where its data arrives. Around the groups we keep these bands and strips,
with every macro inside a 2.16 um halo.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - north band
     - 14.04 um (52 rows)
     - first pass-through stage, in the west half
   * - south band
     - 12.15 um (45 rows)
     - second pass-through stage, in the west half
   * - west strip
     - 10.8 um
     - register-file read staging (upper part), write-port register (lower
       part)
   * - east strip
     - 8.0 um
     - return input register beside the return group

Macro groups
~~~~~~~~~~~~

Every macro has its pin edge to the west, except the two fetch-word SRAMs,
which face each other across a 10 um channel. The upper row of the gather and
return groups is mirrored, so the address and control pins of both rows meet
between them. Soft blockages cover the channels inside each group, so that
only buffers from repair and legalization go there. Positions below are in
um from the die's lower-left corner, as placed at commit 4daffd8 (the frozen
outline).

The gather group stands in the north-west corner under the north band. It is
two rows of two macros with the columns 20 um apart, so that the east
column's pins can be reached on M4 from the channel between the columns.
That is 2 x 33.25 + 20 = 86.5 um wide, from x = 15.1 to 101.6. The rows stand
at y = 151.7 to 198.5 and 214.6 to 261.4, with 16 um between them, and the
group's halo ends at the foot of the read-pin segment. The upper 128 um of
the west edge (the group and the north band) hold the read pins.
Register-file read data is staged in the west strip and written into the
group. The gather rows are read and carried east, above the return group, to
the request register along the upper east edge.

The return group stands in the south-east above the south band. It is two
rows of four macros with an 8 um channel between columns, so
4 x 16.72 + 3 x 8 = 90.9 um wide, from x = 123.6 to 214.5 against the east
strip. The rows stand at y = 14.4 to 98.4 and 102.3 to 186.3. Return beats
are registered in the east strip and written in. The read data is carried
west to the crossbar and the write-port register in the lower west strip.

The two descriptor macros stand in the lower west, beside the write strip,
whose crossbar their read feeds. They are stacked at x = 15.1, from y = 31.9
to 73.9 (macro 0) and 77.9 to 119.9 (macro 1), around the middle of the
write-pin segment. The fetch-word SRAMs stand side by side at the top of the
north-east region, at x = 151.3 and 178.0 and y = 219.4 to 261.4, and intake
writes into their channel while issue and the slot loads read from it.
Intake, the slot table, the issue loop, the credits, the tag ring's logic,
config and wake fill that region. The region is 277.6 - 186.3 = 91.3 um tall,
which is where the texture-request pins go, and the issue loop sits at its
east edge beside ``tex_credit`` and the request register.

The two groups stand side by side from y = 152.3 to 186.3, 34 um. There the
west strip and halo (13 um), the gather group (86.5 um), the gap to the
return group (21.1 um), the return group (90.9 um) and the east strip (8 um)
take the whole 219.456 um.

Wires through the macro groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both 1,024-bit register-file ports cross the SRAM field from west to east,
under the north-south bus. At every vertical cut through a macro group
exactly 1,024 bus wires cross, because the lanes on one side of the cut still
need their write data and the lanes on the other side send their read data.
In the return group, a cut with ``m`` macro columns to its west carries
``m`` x 256 write bits and (4 - ``m``) x 256 read bits.

Over a macro only M6 is free for these horizontal wires, since M1 to M4 are
blocked by the macro and M8 carries power. The return group's 172 um offer
172 / 0.064 = 2,690 M6 tracks, so the bus takes 38% of them. The gather
group's 109.6 um offer 1,710 M6 tracks, and its 16 um gap adds 330 M4
tracks, so the bus takes 50% there. The M6 straps take about 5% of M6. The
global route of the placement at commit 4daffd8 has no overflow. Its busiest
horizontal spot, at 97.5%, lies at (130.5, 163.0) um, over the west column of
the return group beside the foot of the gather group, where both buses turn. That figure
rests on placement and is an estimate.

Pass-through bands
~~~~~~~~~~~~~~~~~~

The pass-through bus runs straight down the west half from ``fab_in`` to
``fab_out`` on M5 and M7, over the gather group. Bit ``i`` of both ports
stands at the same x, spread over the span of the stage regions. The two
stages are exclusive placement regions in the north and south bands over
that span, and the floorplan finds their flops from the ports and checks that
each stage has 544. Cells cannot sit on the gather macros, so any repeater
the bus needs goes in the rows south of the gather group.

Layout checks
~~~~~~~~~~~~~

The flow through placement stops on a warning while the constraints are
read, on an unconstrained endpoint in the flow's own timing and in the
``func`` and ``shift`` modes, on an illegal or overlapping macro and on an
unconnected supply. The placed-design check then holds the placement and the
flow's settings to the floorplan and scan targets. At commit 4daffd8 every
check passed.

.. list-table:: Placement of commit 4daffd8 (func mode, wires estimated from placement, ideal clocks)
   :header-rows: 1

   * - Figure
     - Value
   * - core and aspect ratio
     - 220.32 x 275.4 um, 1.2500
   * - utilization
     - 46.4%
   * - cells in a macro halo, misplaced pins, misoriented macros
     - 0, 0, 0
   * - signal layers, pin layers
     - M2 to M7, M4 to M7
   * - ``sclk`` setup WNS at SS
     - +98.3 ps
   * - ``sclk`` hold WNS at SS and FF, before hold repair
     - -6.5 ps and -8.7 ps
   * - ``fclk`` setup WNS at SS
     - +305.0 ps
   * - issue loop setup slack at SS
     - 145.0 ps
   * - SLVT share
     - 3.9%
   * - global-route overflow
     - 0

Hold is repaired after the clock trees, so the negative hold figures are
expected here. Every timing figure through an SRAM is an estimate.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M1, M2
     - east-west
     - rails along the rows, 0.018 um
   * - M5
     - north-south
     - 0.12 um, a VDD and VSS pair every 5.4 um, also taking the macros' M4
       supply pins
   * - M6
     - east-west
     - 0.288 um, a pair every 10.8 um
   * - M7
     - north-south
     - 0.544 um, a pair every 21.6 um
   * - M8
     - east-west
     - 1.6 um, a pair every 10.8 um
   * - M9
     - north-south
     - 1.6 um, a pair every 10.8 um, the block's supply pins

The plan named straps on M5, M6, M8 and M9 only. M6 and M8 both run east to
west, so without M7 the upper straps never cross the lower ones and the grid
falls apart in two (Design review of tcs, C-6). The M7 pair joins them and
takes about 8% of the M7 tracks, which are otherwise signal tracks. The M8
and M9 pairs stood every 21.6 um until the first full sign-off run read 2.15%
of static drop at the east edge. At 10.8 um the second run read 1.65%
(Design review of tcs, C-6). The V6
and V8 cuts are placed at pitches of 0.078 um and 0.114 um to keep them as
far apart as the kit's deck wants. The power stage checks that each supply is
one connected grid and that no north or south pin lies under a strap that
reaches its edge.

The static IR drop at the typical corner must stay within 2% on each rail,
which is 14 mV of the 0.70 V supply. The block is one flat level, so the 2% is
not shared with a lower level and is counted from its M9 pins. The shader
core's grid budgets its own drop on top. The macros draw 8 x 1.6 = 12.8 mW in
the return group and 8 x 0.9 = 7.2 mW in the others, 20 mW or about 29 mA in
all. The return group is the densest load, with 18 mA in 91 x 172 um. At
900 MHz the limits scale the macro powers with the clock, to 1.8 mW per
256x128 macro and 1.013 mW per other macro. With the workload run's activity
on the final netlist, sign-off's power and IR checks in the release run of
release 1.5 read as follows:

.. list-table::
   :header-rows: 1

   * - Grade
     - Power at TT
     - Drop on VDD
     - Drop on VSS
   * - 800 MHz
     - 90.09 mW
     - 1.62%
     - 1.68%
   * - 900 MHz
     - 99.96 mW
     - 1.82%
     - 1.89%

The worst drop lies at the east edge (216.0 to 216.2, 95.6 to 105.6 um), in the 8 um
strip east of the return group beside the row gap of ``u_ret_sram_3`` and
``u_ret_sram_7``. Sign-off feeds each rail from its M9 straps, and M7 is the
only link between M6 and M8. The last M7 pair stands at x = 210.06 um, 11.6
um from the core edge (12.4 um before the die was narrowed in release 1.5), so the strip's current runs from the rails into the
one VSS M5 strap at x = 218.46 um, through two-cut V5 vias, 8.4 um west along
M6 and through V6 up to M7. On the first 900 MHz build the VSS drop read
14.0 mV (1.99%) at ``clkbuf_leaf_4`` (222.1, 103.1 um), and by estimate about
6 mV of it lies in M6, 3 mV in the V5 vias, 2.4 mV in M5 and 2 mV in the
rails and the via stack.

Three grid changes were tried for the strip and none was kept: M7 pairs from
x = 2.7 um instead of 13.5 um, which read 1.79% VDD and 1.76% VSS at 900 MHz
on the placement of the first 900 MHz build, M7 pairs every 10.8 um from
2.7 um, and the old grid with one more pair at 218.7 um. Every M7 change
moves the north and south M7 pins (702 of them by up to 1.9 um with the
first), which reshuffles the placement, and the flow's ``scan_en`` tree into
the SRAM gates' SE pins then missed at global route, by 49.2, 32.0 and 78.2
ps. The grid therefore stays as it was in release 1.3, and the 900 MHz grade
keeps 0.07 points of margin on VSS.

In scan shift at 100 MHz, with every scan flop toggling at every edge and the
SRAMs clocked through their open gates, A0 draws 36.51 mW, 27.05 mW of it in
the SRAMs, and the drop is 0.48% on VDD and 0.54% on VSS (sign-off's power
and IR checks in mode shift, ``make shift_power``, on the layout of release
1.2, verification closure record of release 1.3). B0 runs the same checks
with ``make shift_power_b0`` and draws 36.71 mW on the layout of the first
900 MHz build, with 0.477% on VDD and 0.536% on VSS, the worst at
``u_sram_desc.u_desc_sram_1``. These figures rest on the SRAMs' stated
powers and are estimates. The stated 20 mW is added in shift as at 800 MHz,
so the SRAM share there is pessimistic, and the drop is static, on the mean
current, so the peak at a shift edge is not covered.

Clock trees
-----------

``sclk`` has one tree for every ``sclk`` flop, clock gate and SRAM, built of
buffers only, so every net keeps the polarity of its root. The port budgets
count from the mean clock arrival at the port registers, so the insertion
delay does not cut into them, but the skew between port registers and the
flops behind them does. The ``sclk`` port registers lie along the north, west
and east edges (the south edge carries only ``fab_out``), so the tree is
balanced across the whole core. The clock stage's report fails at any corner
where a port register lies more than 5% of the period from the mean (55.6 ps
for ``sclk`` at the 1.111 ns that the layout closes, 50 ps for ``fclk``) or
a clock pin sees more than 60 ps of slew at TT.

Of the 12,733 ``sclk`` flops, 10,948 (86%) sit behind one of the RTL's 301
register clock gates, from 6 to 256 flops a gate; the 16 SRAMs have a gate
each. The tree builder treats each register gate's clock pin as a sink,
builds a subtree under each gated net and balances the gated branches
against the free ones. With the gates sized up, the ``sclk`` and ``fclk``
trees have 781 buffers in the routed A0 of release 1.2, against 1,129 in
release 1.1.

The RTL's register gates are the smallest ``ICGx1``, which takes 40 ps and
more at FF to drive the branch below it. From release 1.2 the clock stage
sizes them up to the strongest gate of the same function (``ICGx8DC``)
before the tree is built, which cuts the spread of the port registers'
arrivals and with it the input-port hold cells. Release 1.1 tried the same
sizing and reverted it, because the SRAMs, hung at a fixed level of the
tree, lost their lead.

Left to itself, the tree builder gives the SRAMs a tree of their own that
arrives well apart from their registers, which would turn the 50 ps hold
time of every SRAM input into a large number of hold buffers. Each SRAM's
clock pin is driven by its own clock gate (section SRAM clocks), so the
gates' clock pins are taken off during the build and hung back on the free
part of the tree, found by a walk through buffers alone, never behind
another gate. A gate starts on the net two buffers above the ungated leaf
nearest its SRAM, and moves up a level, at most to the fourth, while the
SRAM's late arrival at SS lies less than 55 ps ahead of the registers' mean
at the placement's wire estimate (about 30 ps at FF once routed). The gate
is sized up to ``ICGx8DC`` and placed at the SRAM's clock pin, so it alone
drives the pin's 25 fF. Before release 1.2 a buffer of its own stood in
that place, always two levels above the leaf. The gate's delay is 12 ps
over that buffer's at FF, and at the fixed level it took the gather SRAMs
to between 2 and 16 ps ahead of the mean and their inputs to 447 hold cells
(release 1.2 sign-off record). The clock stage reports each SRAM's offset
from the mean and the slack of each gate's enable.

A gate's enable is the macro's chip enable, and the gate takes it at its
own clock pin, which the gate's delay puts ahead of the SRAM's. The enable
path is therefore the chip-enable path to the SRAM, shortened by that lead,
with the gate's setup (99 ps at SS for ``ICGx8DC``) in place of the SRAM's.
The chip-enable paths had 275 to 395 ps of setup slack at SS in release 1.1;
the gates' enables have 159.4 to 261.2 ps in release 1.2, the least from
``rf_wr_ready`` into the descriptor macro's gate (clock stage report at SS,
commit 49aaa40). Setup into the SRAMs' inputs is +104.4 ps at SS and out of
their read data +214.1 ps, and hold into their inputs +27.8 ps at FF
(``make sram_paths``; release 1.1: +129.1, +191.6 and +8.1 ps).

The tree aims at 50 ps of clock-pin slew, 10 ps under the limit, because
routing adds to its estimate. ``scan_en`` is rebuilt as a four-level buffer
tree, which reaches the SRAM gates too.

``fclk`` has a small tree of its own for the two pass-through stages and its
synchronizer, 1,090 flops in two bands 250 um apart. Its internal paths are
the stage-to-stage path, which has no logic, the synchronizer, and the reset
from the synchronizer to the 1,088 stage flops. Each stage-to-stage bit
crosses some 250 um of wire, so skew between the bands threatens neither
check: at commit 415545c the north band's latest arrival is 154.9 ps and the
south band's 152.1 ps at FF (241.7 and 237.5 ps at SS), and the path has
+270.9 ps of setup at SS and +101.2 ps of hold at FF. The tree's 223 ps at
SS come from spanning the core's height from the north pin.

.. list-table:: Clock trees of the routed A0, release 1.1 (commit bf97a2e) and release 1.2 (commit 49aaa40), clock stage report on extracted wires
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``sclk`` insertion, mean (min to max), 1.2
     - 283.1 ps (250.5 to 313.7)
     - 212.3 ps (187.5 to 235.0)
     - 173.6 ps (152.5 to 196.4)
   * - the same, 1.1
     - 293.9 ps (278.9 to 318.5)
     - 218.8 ps (205.2 to 244.6)
     - 177.1 ps (164.1 to 203.7)
   * - ``sclk`` skew, 1.2 (1.1)
     - 63.2 ps (39.6)
     - 47.6 ps (39.5)
     - 44.0 ps (39.6)
   * - ``sclk`` port registers, farthest from the mean, 1.2 (1.1)
     - 28.6 ps (16.2)
     - 20.3 ps (13.6)
     - 20.7 ps (13.0)
   * - SRAMs ahead of the mean, 1.2 (1.1)
     - 61.8 to 93.6 ps (44.3 to 100.7)
     - 44.7 to 67.7 ps (27.7 to 71.5)
     - 35.2 to 52.9 ps (17.8 to 54.9)
   * - ``fclk`` insertion, mean, 1.2 (1.1)
     - 209.9 ps (222.8)
     - 164.2 ps (171.6)
     - 138.6 ps (143.3)
   * - clock-pin slew, worst, 1.2 (1.1)
     - 51.1 ps (55.5)
     - 39.4 ps (44.0)
     - 36.2 ps (39.3)

The skew is the spread of all ``sclk`` registers' mid arrivals. What the
budgets need is the port registers' spread around the mean, which stayed
within the 62.5 ps window of 1.25 ns at every corner.

The skew of release 1.2 (63.2 ps at SS) comes from the tree as the clock
stage builds it. On the clock stage's database of release 1.3 the tree
builder's own model read 27.6 ps (latency 275.4 to 302.9 ps) against its
``-max_skew`` of 40 ps, while the timer read 63.1 ps at SS and 45.0 ps at
FF, so the bound held only in the builder's model. The spread lies between
four branches at the third stage below ``clkbuf_1_0__f_sclk``: a north-east
BUFx12f at a mean of 267.1 ps at SS, two leaf branches at 285.4 and 293.4 ps,
and the south-west branch ``clkbuf_2_0__f_sclk``, a BUFx6f driving 165.5 um
of wire, at 299.5 ps. That buffer takes 81 ps at SS, against 51 ps for its
BUFx12f sibling. Gating is not the cause: at SS the free tree alone spreads
52.8 ps and the gated branches 63.2 ps. The earliest leaf was
``u_slots.gen_slot[14].token_q`` at 250.5 ps and the latest
``u_writeback.gen_lane[2].behind_data_q`` at 313.6 ps. Two fixes are
proposed and not tried: a ``-max_skew`` of about 25 ps with a timer check at
the clock stage, and no BUFx6f on the trunk.

The clock report (``scripts/clock_report.tcl``) gives insertion and skew for
each kind of branch at every corner (the free ``sclk`` tree, its gated
branches, the SRAM clock pins and the ``fclk`` tree), and it fails on a
register that neither clock reaches. It was seen to fail on a copy with one
lane gate's clock cut, which left 132 registers unclocked.

.. list-table:: Clock trees of the final layout of release 1.5 (clock report)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``sclk`` skew
     - 49.2 ps
     - 40.7 ps
     - 37.9 ps
   * - free ``sclk`` tree
     - 36.5 ps
     - 31.8 ps
     - 30.9 ps
   * - gated branches (301 gates)
     - 49.2 ps
     - 40.7 ps
     - 37.9 ps
   * - SRAM clock pins
     - 42.9 ps
     - 28.0 ps
     - 19.9 ps
   * - ``fclk`` tree
     - 22.7 ps
     - 17.7 ps
     - 15.9 ps
   * - ``sclk`` port registers, farthest from the mean (window 55.6 ps)
     - 26.8 ps
     - 20.7 ps
     - 19.9 ps
   * - ``fclk`` port registers, farthest from the mean (window 50 ps)
     - 11.9 ps
     - 10.1 ps
     - 10.1 ps

Why the tree is not shallower
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's hold check launches at the early edge of the register nearest the
mean and captures at the late edge of the port register, with no common path
credited, so every picosecond of insertion costs 0.1 ps of hold at each input
through the 5% derates. We tried a trunk of our own for release 1.1: a large
buffer at the pin, one at the centre of the flops, four quarters and sixteen
regions of equal flop counts, with the builder under each region and each
gated net. It failed at the clock stage. Unbuffered, the trunk's long M5
wires alone took the earliest register to 158 ps at FF, and the builder,
given each net by itself, balanced none of them against the others, so the
registers spread over 174 ps and 424 port registers lay outside the port
window (Hold cells, clock trees and power for release 1.1). Sizing the 301 clock gates up to
the strongest gate of the same function took 319 buffers out of the tree,
but the builder spent the time it gained elsewhere (mean 180.0 ps against
186.9 ps at FF after the tree) and the SRAMs lost their lead, so the routed
layouts took 200 to 800 more hold cells and 0.2 mW more power. Both were
reverted in release 1.1. Release 1.2 sizes the gates again, now that each
SRAM's gate is hung by its measured lead (section Clock trees). What the paths do show is that the gated branches, a gate and up
to three levels below it, set the latency of the whole tree, so a
shallower tree would have to start with the RTL's gates.

Hold repair
~~~~~~~~~~~

Hold is repaired once, on the routed and extracted design, at SS and FF in
one session, with 8 ps of margin. Each corner reads the SPEF by name, and
the SDC is read after the parasitics, as sign-off reads it, because the
reference register of the port delays is picked when the SDC is read: picked
on ideal wires, it lay up to 14 ps early once extracted, and the repair
padded every input by as much. The repair pads only the ends that miss the
margin, and only up to it. Release 1.0 used the repair's default, which
also padded ends that already met the margin and aimed past it.

.. list-table:: Hold cells by the class of endpoint they serve, routed A0 of releases 1.1 (commit bf97a2e) and 1.2 (commit 49aaa40) (``make hold_cells``, FF)
   :header-rows: 1

   * - Class
     - Cells, 1.2
     - Least slack at FF, 1.2
     - Cells, 1.1
   * - SRAM inputs
     - 0
     - --
     - 90
   * - pass-through stages
     - 429
     - 9.7 ps
     - 424
   * - input-port registers
     - 3,366
     - 6.9 ps
     - 3,489
   * - flop to flop
     - 57
     - 14.4 ps
     - 2
   * - scan inputs
     - 12
     - 17.3 ps
     - 35
   * - output ports
     - 0
     - --
     - 4
   * - all
     - 3,864
     -
     - 4,044

The input class is what is left of the derates: in release 1.2 the
reference register's early edge at FF is 158.0 ps and the port registers'
late edge 190.5 ps on average, and each input still takes one or two delay
cells. The 57 flop-to-flop cells are new in release 1.2, and each pads a
path of only a QN and one inverter (about 48 ps at FF) against a late
capture 38.9 to 49.3 ps after the early launch, with one HB3xp67 or BUFx4.
Fifty-three of them join two gated branches that split at
``clkbuf_leaf_0_sclk``, from ``u_gather.gen_slice[1].pin_q[n]`` behind
``u_pin_gate`` to ``u_gather.gen_waiting[0/1].gen_slice[1].data_q[n]``
behind ``u_data_gate``. The other four run from
``u_writeback.head_info_q[17..21]`` behind ``u_head_gate`` to
``u_writeback.done_slot_q[0..4]`` on the free tree, split at
``clkbuf_1_0__f_sclk``. The final layout of release 1.5 carries 3,458 hold
cells and none of them flop to flop. Sign-off times
hold again on its own extraction at SS, TT and FF in both modes.

Scan, clock gating and spare cells
----------------------------------

Scan
~~~~

Every flop is a scan flop. The chains hold one clock domain each and are at
most 512 flops long. We set the count at 64 when synthesis at commit af5c124
gave 23,304 registers, about 22,000 of them on ``sclk``, which 29 chains of
512 could not hold (Design review of tcs, C-4). Chains 0 to 59 hold ``sclk``
flops and chains 60 to 63 the ``fclk`` flops. The flops have since been cut,
but the count stays as the interface gives it, and the flow takes it from the
netlist's scan ports.

Scan is swapped in after the floorplan and stitched by location after the
first global placement, sweeping across wide slabs of the core. At commit
4daffd8 the placement holds 13,678 scan flops: 12,588 on ``sclk`` (118 of
them spare flops) in chains of 209 or 210, and 1,090 on ``fclk``
(2 x 544 stage flops and the synchronizer's two) in chains of 272 or 273.

Stitched by location, a flop often fed a neighbour on another leaf of the
tree that captured ahead of it, and release 1.0 carried 2,642 hold cells on
scan inputs. Once the trees are built, the chains are therefore taken apart
and stitched again in the order of each domain's tree: below every clock
net the deeper branches come first and the net's own flops last, each group
in a nearest-neighbour tour, and the run is cut into the domain's chains
again (60 of 212 or 213 on ``sclk``, 4 of 272 or 273 on ``fclk``). A flop then
mostly feeds one on its own leaf, or one clocked no later than itself. No
chain ends on a synchronizer's first stage. The reorder stage writes the
chain list of record, and the scan shift simulation of the final netlist
runs from it. Scan inputs took 35 hold cells at commit 415545c.

The shift is also simulated with delays, on the final netlists of A0 and B0
at SS and FF, from an SDF that OpenSTA writes in mode shift with the
parasitics of the sign-off run. The testbench holds the ports to the shift
budget, counted from each clock's mean arrival at the registers. ``scan_in``
changes either at that arrival or 40% of the period after it, and
``scan_out`` must be valid 60% of the period after it and still hold just
before the next edge's arrival. The first 16 bits of each phase run 0011, so
that every flop takes a rise and a fall in the bits compared at
``scan_out``, and a watch on the output of every flop of the chains counts
them too. The cell models' setup and hold checks fail the run. It reads the
sign-off run's parasitics, so ``make signoff`` runs it after the command, and
it must fail on five faults planted in copies of A0's SDF (a scan wire past
the period, setup and hold limits that the shift cannot meet, and a
``scan_out`` wire that settles after the valid point) and on a shift of
constant bits. On the layouts of release 1.2 every chain of A0 and B0
shifts at both corners with no failed timing check, and all 13,823 chain
flops rise and fall (verification closure record of release 1.3).

Clock gating
~~~~~~~~~~~~

Clock gates with a test enable (``ICGx1``, SE tied to ``scan_en``) gate the
wide data registers, each place of the descriptor queue, the free-row list
and the skid buffer, and each wavefront slot's fields, so ``scan_en`` holds every gate open in shift. From release 1.2 each of the
16 SRAM macros has a gate of its own on its chip enable (section SRAM
clocks). A place with its own
gate costs less than a hold multiplexer on every flop. The Vt mix is chosen by
slack, with SLVT at most 28% of cells. The RVT XOR2, XNOR2 and HAxp5 cells
are not used, because the kit's FF view of them has timing arcs that its SS
and TT views lack, so they are LVT wherever they occur, the spare XOR2 too
(fast-corner view record).

Spare cells
~~~~~~~~~~~

A0 carries spare NAND2, NOR2, INV, MUX2, XOR2 and AOI22 gates and spare scan
flops, at least 2.5% of instances, with every type within 20 um of any row
site. ASAP7 has no MUX2 cell, so an AO22 with the cluster's inverter on the
select stands in for one. Every cluster also holds a BUFx4f
(``BUFx4f_ASAP7_75t_R``) to drive a wire that a change carries across the
block. At 1.111 ns the spare INVx1 was too weak for B0's long wires (sections
B0a and B0b).

Clusters are placed by query on free row sites. Each holds two of each gate,
one scan flop on the ``sclk`` root and the ``scan_en`` net, and a tie cell
that holds every spare input, so that an ECO rewires them on M2 and above.
The grid points are at most 27 um apart. A site halfway between four of them
is 27 x 0.707 = 19.1 um from each, which leaves almost a micron of the 20 um
for the cluster's own extent. Grid points that fall on a macro are lost, so
clusters also stand every 27 um along each channel narrower than 30 um
between two macros (Design review of tcs, DR-10). A last pass adds clusters
at the farthest site that is still uncovered, such as the corners of the
pass-through bands. For B0a, a cluster with four of each gate and a scan
flop stands beside each of the issue loop's counters, and one with two of
each gate beside the gate that drives the pair check (section B0a). Clusters
of one of each gate, without a flop, then top the spares up to 3.3% of the
placed instances.

.. list-table:: Spare cells in the routed layout of release 1.5 (spare check)
   :header-rows: 1

   * - Figure
     - Value
   * - NAND2, NOR2, INV, MUX2, XOR2, AOI22, BUFx4f
     - 254 each
   * - scan flops
     - 124
   * - share of instances
     - 3.39% (1,902 spares)
   * - worst distance from a row site to a spare of each type
     - 17.6 to 18.0 um

Routing adds hold and clock buffers but no spare, so the share falls from
about 3.7% at placement to 3.39%. None of the spares moves after placement.
What B0 takes from them, and what it leaves, is in the B0 spare list
(``make spares_b0``, summary in the runs folder).

B0 respin
---------

B0 is A0 with two changes and a new revision number, all made in metal only.
No cell is added, moved or resized, every layer through M1 matches A0, and
each change uses at most 30 spare gates. Each change is a script on A0's
routed database. The frozen A0 RTL and scripts stay as they are, so that make
rebuilds that database. Any RTL or test change for B0 is a patch in
``eco/b0``, and ``make b0_sources`` applies every such patch in name order to
a copy of the RTL, testbench, model and tests in the build folder, with a
``design.json`` that names the copied files. The script finds its spare
cells by query, disconnects their inputs from the tie cells, connects them to
the nets of the change, and reroutes only the touched nets. B0 has its own sign-off configuration with the same limits and
a frozen table that holds the cells and the layers through M1 to A0. The
routed B0 netlist is proved equivalent to the patched RTL, and an XOR of B0's
layers through M1 against A0 must be empty.

B0a
~~~

In B0a the first beat of a gradient pair waits for two credits and two free
return slots instead of one. A0 already holds the pick through both beats and
picks a pair only when the gather SRAMs are free for both cycles, two
descriptor-queue entries are free and the ring's next tag is at hand, so B0a
changes only the threshold on the pair side of the send check. Because the
pick is held, the credits and return slots build up to two while the pair
waits, and the pair cannot starve. The smallest configurable credit count is
2, so a gradient fetch can never hang.

The two counters sit near the east edge, about 80 um from the gate that
drives the pair check (``u_issue.pair_ok``), which stands among the slot
logic. A first trial decoded the counter bits combinationally on the way,
with spare gates 10 to 20 um apart, and lost about 300 ps: the issue loop
read -64 ps at SS. B0a therefore registers the two flags. Each is decoded
from its counter's next value, the D pins of ``u_issue.credit_q[6:1]`` and
``u_issue.tag_count_q[8:1]``, by spare gates beside the counter (a NOR2 per
two bits, a NAND2 per four or an INV for the last two credit bits, and an
AO22 wired as an OR), into one of the cluster's spare scan flops. The flags
then take the place of ``credit_some_q`` and ``tag_some_q`` at the pair
check. The stage finds the check as synthesis built it: it steps back from
``u_issue.pair_ok`` through inverters and buffers that drive only the check,
to one gate that is an AND, NAND, OR or NOR of its inputs. Either one input
of that gate is the AND of the two registers (or its complement), which
then moves to a NOR2 of the two flops' QN pins beside them (with an INV for
the complement) and a spare BUFx4f that drives it the 80 um to the check, or
each register has an input of its own, true or complemented, which then
moves to its flag's QN through a spare BUFx4f (with an INV for the true
form). In the layout of release 1.5 synthesis builds the check as an OR4 of
the two registers' QN nets and two other terms behind an INVx4, so each flag
takes its own BUFx4f, and the flow counts 15 spare gates and two flops. The
decode adds three gate delays to the counters' own next-value paths, and
the long wire sits at the start of the loop, behind the flops, as it does
for A0's own flags.

Up to release 1.3 each flop's QN drove a spare INVx1 beside it and the two
INVs drove an AO22 halfway to the check. On the first build at 1.111 ns
(commit cbf6461) that took 285 ps from the flops to the check, against 92 ps
for A0's own flags, and the clock reached the launching flag flop at 313.6
ps but the capturing one at 252.3 ps. B0a's flag paths missed by 26.8 ps at
SS. With BUFx4f drivers, the final layout of release 1.5 keeps +113.3 ps
into the flags and +103.1 ps out of them, and the issue loop keeps 180.9 ps
in A0 and 113.3 ps after B0a, on the path into the flags (flow timing at
SS).

B0a lies in the one-cycle issue loop. Spare gates on the 27 um grid could be
19 to 27 um away, and the extra wire and gates would cost 110 to 125 ps at SS
(Design review of tcs, DR-9). That is why a cluster stands beside each
counter, with four copies of each gate and a spare flop, and a cluster of two
copies beside the pair check's driver.

A0 must also keep enough slack for B0a on the paths that B0a rewires. Up to
release 1.3 that reserve was 130 ps in the issue loop, an estimate made before
any B0 was built. The issue loop counts only paths from and to the counters,
and B0a cost it 3.2 ps in release 1.2 (141.9 to 138.7 ps) and 7 ps on the
final layout of release 1.4, while what B0a adds lies on its own flag paths.
In release 1.5 the issue loop's figure after B0a, 113.3 ps, is the path from
the counters into the flags.
The flow's routed figures therefore give ``setup_slack_b0a_paths_ss``, A0's
worst slack at SS into the pair check's two flags ``credit_some_q`` and
``tag_some_q`` (decoded from the counters' next values) and from those flags
through ``u_issue.pair_ok`` into the check. B0a rewires exactly these paths,
with its own decode into spare flops and their QN into the check. What B0a
costs is A0's figure less the slack of B0a's flag paths.

.. list-table:: B0a's cost on its own paths, flow timing at SS
   :header-rows: 1

   * - Build
     - B0a's drivers
     - A0
     - B0a's flags
     - Cost
   * - release 1.3, 1.25 ns
     - INVx1 and AO22
     - 146.5 ps
     - 53.4 ps
     - 93.1 ps
   * - first build at 1.111 ns (commit cbf6461)
     - INVx1 and AO22
     - 195.4 ps
     - -26.8 ps
     - 222.2 ps
   * - final layout at 1.111 ns (B0a's flags as built at commit c34463a)
     - NOR2 and BUFx4f
     - 121.6 ps
     - 45.7 ps
     - 75.9 ps
   * - final layout of release 1.5 at 1.111 ns
     - BUFx4f on each flag
     - 168.0 ps
     - 103.1 ps
     - 64.9 ps

The reserve is 100 ps, the 75.9 ps that B0a cost on the final layout of
release 1.4 and 24 ps for the spread between builds. The spread is taken
from the spare flops' clock leaves. In that layout the capturing spare
flop's clock arrived at 251.7 ps against a tree mean of about 277 ps, and
the gated and free trees spread 44 to 50 ps at SS, so a new build can move
each end of the path by about half that. Builds at 4 and 8 threads are
equal, so the spread part is derived from the tree. The layout of release
1.5 is a second build, with other RTL in intake and B0a's drivers as its
synthesis calls for, and there B0a costs 64.9 ps. ``make final`` fails when
A0 keeps less than 100 ps there (``make b0a_reserve``), and ``make
b0a_reserve_test`` sees the check fail on figures without the slack and on
figures 1 ps short. A0 keeps 168.0 ps in the final layout of release 1.5.

B0b
~~~

B0b adds a sticky status bit, set by a return to a tag with nothing
outstanding and read and cleared by a configuration read of STATUS. The
dropped-return condition is the kept net ``u_return.ret_dropped``. The bit is
a spare scan flop on the ``sclk`` root and an existing chain. Its next state
is the dropped-return net OR the bit held while no STATUS read clears it, a
handful of gates. The flop and those gates stand beside the STATUS read
decode, where the read path and the reset copies are. The return unit's
drop decode stands about 282 um from there in the layout of release 1.5, so
the dropped-return net crosses on spare BUFx4f repeaters, the first beside
the decode and then one every 100 um or part of it (three for 282 um). B0b
takes 7 spare gates. Up to release 1.3 the net crossed on spare INVx1. On
the first build at 1.111 ns four of them took about 380 ps over 263 um, and
the flag missed by 54.0 ps at SS. On BUFx4f it keeps +126.9 ps in the final
layout of release 1.5 (flow timing at SS).

STATUS[1] reads zero in A0 from the tie cell
``u_config.u_spurious_tie`` (``TIELOx1``), which drives one input of an AO32
gate on the path into ``u_config.read_data_q[1]``. B0b rewires that gate's
pin from the tie cell to the new flag.

The patched RTL drops the tie cell, since nothing reads it any more. The
routed B0 database still holds it, unloaded. A tie cell that drives nothing
has no function to compare, so the equivalence check passes with or without
it in the RTL.

Revision
~~~~~~~~

ID[15:8] reads 0xB0 in B0. Each revision bit comes from a tie cell of its own
(``u_config.gen_revision[b].gen_low.u_revision_tie`` for a zero), and 0xA0 and 0xB0 differ in
bit 4 alone. The change drives that bit from a spare inverter whose input
stays on the cluster's low tie, and the A0 tie cell of bit 4 is left
unloaded. In the patched RTL the revision is 0xB0, so bit 4 comes from a high
tie cell there.

Verification
------------

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from this plan and the
interface. It drives the block through
its ports only, with protocol models of its neighbours, and checks it against
a transaction-level reference model.

For each clause taken, the model predicts every register-file write (address,
mask and data after the return format) and the wake token, and for each
configuration read the response. Writes of one clause may come in any order,
so the checker matches each write against the clause's outstanding set and
accepts the wake only when the set is empty. The sequencer model keeps the
rule of Order within a clause. The register-file model answers reads in order
after a random delay and drives both ready inputs in random patterns. The
texture model keeps CREDITS entries, answers beats in random order and
latency (down to one cycle), answers the second beat of a pair with a
completion, and can send a spurious return or an extra credit. The fabric
model drives random ``fab_in`` values on ``fclk`` and checks ``fab_out``.

All twelve runs pass with the testbench of commit 39fa557 on the RTL of
release 1.2, in both revisions. The figures in the table below come from
commit 3e03b3b and are unchanged since, except those of the two sustained
runs, which come from the testbench of commit 1a1469c on the RTL of commit
db822f6, and the count of pairs, which comes from sign-off's bench at commit
39fa557 (seed 1).

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks and result at commit 3e03b3b
   * - ``+test=workload``
     - Sustained plain clauses over all slots, at random return latencies,
       then at 14 and at 15 cycles, ports ready, a window of 7,040 cycles
       each
     - ``FIGURE fetch_cycles``, the worst of the three, at most 16. Gives the
       activity for power. 16.00
   * - ``+test=gradient``
     - Sustained gradient clauses, latencies as in ``workload``, windows of
       14,080 cycles
     - ``FIGURE gradient_fetch_cycles``, at most 32. 32.00
   * - ``+test=latency``
     - Six probe clauses alone, last return held back and released,
       ``rf_wr_ready`` high
     - ``FIGURE wake_latency_cycles``, at most 8. 5
   * - ``+test=pairs``
     - Gradient pairs against plain slots, credits at 1 and 2, return slots
       run out, answers back to back, bursts of returns filling the
       descriptor queue, credits one every two cycles. Then every return
       slot held on filler beats and freed one at a time, for the shared
       queue entry: a completion taken from the head entry while a backlog
       held behind ``rf_wr_ready`` keeps write-back on the descriptor macro,
       its tag reissued to a plain beat twelve entries later, a pair whose
       beats take one tag twice, a plain beat on
       the second tag of a pair whose queue place a later, waiting pair
       reuses, and a pair whose second beat waits through a word load and
       intake writes. Then CREDITS at 2, every next beat gathered and the
       credits returned one at a time
     - No beat of another slot between a pair, and no wait between its beats
       but for a credit or a return slot. A held beat leaves within 4 cycles
       of two credits and two return slots coming free. The completion on a
       tag that both beats took counts once, the plain beat on the
       completion's tag and the plain beat on a pair's second tag are each
       written as their own, and every header is the predicted one. 752
       pairs, 263 of them waited
   * - ``+test=stalls``
     - ``rf_rd_req_ready`` low and credits withheld for hundreds of cycles in
       mid-clause and between words
     - No wake before the last beat of the clause is written
   * - ``+test=backpressure``
     - Random patterns on ``rf_rd_req_ready``, ``rf_wr_ready`` and
       ``seq_in_valid``
     - Every beat once and in order, ``seq_in_ready`` holds beats back
   * - ``+test=ooo``
     - The directed clauses of ``tests/cases``, then returns in random order
       down to one cycle, with duplicate, repeated and never-sent spurious
       returns, the last with no credits and then with issue disabled
     - Writes match the model, and the model itself finds the register-rule
       conflicts. Spurious returns change nothing
   * - ``+test=full``
     - All wavefront slots busy, all 256 tags out at 64 credits, more
       clauses waiting, then a gradient pair in every slot with slow answers
     - ``seq_in_ready`` low until a wake, no deadlock, no tag reuse, 64 reads
       outstanding
   * - ``+test=config``
     - Every register, CREDITS writes inside and outside the allowed state
       and range, issue stopped and started at every phase of a stream of
       gradient pairs, one credit too many, a STATUS read meeting a new event,
       three word beats between clauses in mid-traffic, each naming a
       register, with reads after them, a spurious return from three edges
       before to three after the edge that takes a STATUS read
     - Values and responses as specified, ignored writes change nothing, a
       word beat outside a clause gives no response, STATUS[1] as the
       revision gives it. Issue disabled while the second beat of a pair
       waits for a credit, which still leaves
   * - ``+test=reset_sclk``
     - ``srst_n`` for 6, 1 and 30 cycles in mid-traffic after spurious
       returns, with the neighbour models reset with it, and a STATUS read in
       the first cycle after, once with a spurious return at that edge. Then
       a reset while write-back is in the last row of the tag ring, followed
       by eight returns together
     - Outputs low through the reset window, clean restart, pass-through
       unaffected, every return written and the clauses drained after the
       last reset
   * - ``+test=reset_fclk``
     - ``frst_n`` for 1 to 20 cycles in mid-traffic, and new data in the
       first cycle after
     - ``fab_out`` zero until new data has passed, ``sclk`` side unaffected
   * - ``+test=burst``
     - Every clause's next beat gathered while issue is disabled and the
       read port stopped, then issue enabled, alone and with held returns
       arriving in every cycle. Then eleven slots that end their first word
       in one burst while another slot's word load waits, and sixteen beats
       queued in the descriptor queue with the tenth answered at once, twice.
       Then twelve gradient pairs queued behind 64 returns, credits running
       out inside the eleventh, a header and word beat taken during the run,
       and a completion and a first beat's answer taken from the queue
     - Beats sent in consecutive cycles, every word load served, every
       descriptor written where it belongs, write-back going on while the
       newest entry waits for its second tag

The workload and gradient runs carry the case of DR-5, with return latencies
of both parities, and the worst of their three windows is the figure. The
pairs and burst runs carry the four failing cases of the review of the shared
descriptor-queue entry, and the pairs run also the case of bad input F10
(Design review of tcs, R5-7). They arrange queue places and tags from the
order that this plan gives (tags are taken in the order they were freed,
every plain beat or pair takes the next queue place, and the queue writes in
every cycle that write-back does not read the descriptor macro), and a
scratch copy of the testbench that printed the queue confirmed each state
(runs folder, the record of the shared-entry cases and the verification
closure record of release 1.3). The F10 case needs the completion picked
while its entry is the head, so a backlog of returns keeps write-back on the
descriptor macro until the pick, and its setup checks fail the run if the
port shows that the queue had a free cycle in between. ``make f10_test``
plants F10 in a copy of the RTL and passes only if the pairs run fails in
that case from both start states. A pair waits between its beats only in A0,
so the stale second tag of a waiting entry, a pair whose beats take one tag,
and a second beat waiting through fetch-word accesses happen only there. The
cases run in B0 too, where the pair leaves whole. The
``ooo`` run carries the register-rule case of R2-3. The word beats between
clauses in the config run fail the run on an RTL copy that takes them as
configuration reads (an extra response comes two cycles after the read of
CONTROL behind them is taken), and on a model that predicts a response for
them. The config run keeps
half the slots free, because with issue disabled a header can fill every slot
and block the write that enables issue again (Interface of tcs, section
Configuration).

The sign-off command runs the same twelve runs on the RTL of both revisions
and, in gate simulation, on the final netlists of A0 and B0, and adds its
coverage and mutant checks. All of them pass in the release run (release
sign-off record).

B0 testbench
~~~~~~~~~~~~

B0 runs the same twelve runs on the patched RTL. The model and the
testbench take the revision, A0 unless ``+revision=B0`` is given, and
``eco/b0/tb.patch`` makes B0 the default in the B0 copy of the sources.
``make b0_bench`` builds that copy and runs every run of its design.json,
and fails on any ``BENCH FAIL``. The revision changes these expectations,
each from Interface of tcs, section Revision B0:

- ID[15:8] reads 0xB0 (0xA0 in A0).
- Every gradient pair leaves in consecutive cycles, and its first beat
  finds at least two free texture entries and two tags neither outstanding
  nor waiting for write-back. The block counted two of each when it picked
  the beat, and what the ports show can only be more.
- STATUS[1] follows the dropped returns. The testbench keeps the edge of
  every return of a tag that is not outstanding, and a STATUS response
  sampled at edge ``S`` shows those sampled at edge ``S - 4`` or earlier
  and clears them. An sclk reset clears them too. A0 reads zero there.

The cases that exercise them run in both revisions, and A0 must pass them
too. In ``pairs``, CREDITS is set to its smallest value of 2, every clause's
next beat or pair is gathered with issue disabled, the read port is stopped
and credits come back one every 12 cycles, so the count sits at 0, 1 and 2
while plain beats and pairs compete. Every clause then holds a ready beat,
so issue always holds a pick, and once two credits and two return slots are
free the beat must be at the pins within 4 cycles. That is the wait that
review case R2-2 bounds, where the pair keeps the pick and the credits build
up for it. The bench takes a credit from the edge that samples it, and in B0
the pairs leave exactly 4 cycles after the second credit. In ``config``, a
spurious return comes from three edges before to three after the edge that
takes a STATUS read, and the next read must show it if the first did not.
In ``reset_sclk``, spurious returns come in mid-traffic before each sclk
reset, and the first beat after the reset is a STATUS read taken in the
first cycle, at edge 4. It reads zero in A0, and in B0 too unless a
spurious return is sampled at that same edge. Because a pair in B0 does not leave with one
credit, the texture model never holds the block to fewer than two credits
there.

``make b0_bench_test`` runs the B0 testbench on the A0 RTL with its
revision number set to 0xB0, so that the ID check lets the runs go on, and
passes only if all four of ``pairs``, ``config``, ``ooo`` and
``reset_sclk`` fail. At commit de295e4 the first three fail on a split pair
and ``reset_sclk`` on STATUS[1] reading zero after the spurious return at the
first edge. By hand, copies of the B0 RTL whose spurious flag is not reset,
or not cleared by a read, fail ``reset_sclk`` and ``config``, and one whose
pair needs three credits fails ``pairs`` on the 4-cycle wait. With that wait
shortened to 3 cycles the testbench fails on the B0 RTL, so the bound is met
exactly.

Sustained runs
~~~~~~~~~~~~~~

The gather SRAMs set the rate (SRAM access budget), so the workload and
gradient runs count the gather group's work rather than request beats. In
every cycle the group takes a row write, a row read for a request beat, or
nothing. A plain fetch needs 8 writes and 8 reads and a gradient fetch 16 of
each, so the bound ``B`` (16 or 32 cycles) is also the number of accesses per
fetch. A window of ``N`` cycles with ``W`` writes and ``R`` reads holds
``(W + R) / B`` fetches, and the figure is

   ``B x N / (W + R) = B x (1 + idle / (W + R))``

It is exactly ``B`` when no cycle of the window is idle, however many
gathered rows wait at its edges. The old measurement counted request beats
from the first to the last in a window of 1,500 cycles. The backlog of
gathered rows at the window's edges moves by about five rows either way,
which moved that figure by about 0.05 cycles per fetch, so a schedule without
an idle cycle read anything from 15.95 to 16.03 (runs folder, the throughput
record).

The testbench sees only the ports, and takes ``W`` and ``R`` from them:

- Only issue reads the group, once for each request beat, and a beat is at
  the pins exactly two edges after the edge that reads its row (Issue, the
  table of one beat). ``R`` is the number of beats at the pins over the
  window shifted two edges later, with no error.
- Only register-file answers write the group, one row each. An answer
  sampled at the pin moves into one of the two answer places at the next
  edge, so its row is written two edges after it is sampled or later. At
  every edge the places hold at most two answers, so at most two answers
  sampled two or more edges earlier are still unwritten. The answers sampled
  over the window shifted two edges earlier therefore give ``W`` to within
  two, and only the backlog in the places at the window's two edges makes
  the difference.

With ``M`` accesses counted, the true figure lies within
``B x N x 2 / (M (M - 2))`` of the printed one. Each window is
``N = 440 x B`` cycles (7,040 for plain fetches and 14,080 for gradient
fetches), which makes that ``2 / 440 = 0.0045`` when no cycle is idle, and
keeps it under 0.005, half the printed resolution of 0.01, while under 4.6%
of the window is idle. A schedule that loses no gather cycle then prints 16.00
or 32.00, and one that loses a cycle in 500 prints 16.03. The idle count is
printed as the range that the two answers leave, never below zero. For
example, the first plain window at seed 1 prints::

   random return latencies: 16.00 cycles per fetch (within 0.0045), 3522 row writes, 3518 beat reads, 0 to 2 idle gather cycles, in 7040 cycles

Each run measures three windows, at random return latencies from 6 to 40
cycles and then at 14 and at 15 cycles, after 500 and 300 cycles of settling,
and prints the worst as its figure. A run fails when a window's error reaches
0.005 or its counts exceed what a single-port memory can do in the window,
since the figure would then not mean what it says. A figure over its bound
does not fail the run. The sign-off goals judge the ``FIGURE`` lines.

``make throughput_test`` copies the RTL into the build folder, changes the
gather unit so that every 500 cycles the next cycle without a forced answer
write is left idle, and passes only if the plain run then reads above 16. It
reads 16.03 at commit 16ea18e, with 12 to 16 idle cycles in each window. The
two sustained runs make the twelve runs take 11.8 s of simulation together
in sign-off at commit de295e4, against 10.2 s before.

Other checks
~~~~~~~~~~~~

A four-state simulation checks that no valid or ready output is unknown
after either reset, and no data output in a cycle whose valid is high, with
the SRAM contents left unknown and an SRAM's read data made unknown after
each cycle in which it was not read (section SRAM clocks). It passes on the
RTL of release 1.2 at commit 475ea64, and fails on RTL without the wake
valid reset and on the bad input of each SRAM group. The equivalence check
proves the placed, scan-stitched netlist and the final netlist equal to the
RTL with ``scan_en`` held at 0, and B0's routed netlist equal to the patched
RTL. All three pass in the release run (release sign-off record). A scan
shift simulation of the placed and the final netlist shifts every chain with
its own clock alone and compares what comes out with what went in, and the
final netlists of A0 and B0 are shifted again with delays at SS and FF
(section Scan). The testbench's shift test (``+test=shift``, beside the
twelve runs) shifts every chain of the final netlist at 100 MHz with
``scan_en`` at 1 and both resets inactive, finds each chain at
``scan_out``, and then toggles every scan flop at every edge and compares
every shift. It is the workload of sign-off's power and IR drop in shift
(section Power grid), and ``make shift_test`` sees it fail on a copy of the
netlist whose ``scan_en`` is tied low. The placed-design check measures
utilization, aspect ratio, keep-outs, pin sides and layers, macro
orientation, the scan chains and the spare cells, and the placement report
gives the SLVT share and the issue loop's slack. The clock stage reports
port-register skew and insertion delay, and the spare-cell check runs again
on the routed design.

Protocol models
~~~~~~~~~~~~~~~

The credit link and the tagged out-of-order return are a main job of the
block, so they are model-checked. One Murphi model covers the messages
between the block and the texture unit (requests, credits, returns,
completions), and another covers the issue, return and write-back pipeline
cycle by cycle with the slot table, the tag ring, the descriptor queue and
its bypass, and the clause counts. Both run at the smallest size at which
requests collide, with ``make model``, and the pipeline model also runs with
three descriptor-queue entries and four tags in a smaller environment. Each
counterexample becomes a directed case in one of the testbench runs.

Status
------

RTL freeze is declared at commit 4daffd8, and the outline above is fixed
there. Three RTL changes came after freeze, each for a recorded reason:

1. The shared descriptor-queue entry of gradient pairs (commits 9a864c8,
   db822f6) took away the idle gather cycles that pairs lost to the queue,
   which the throughput record showed.
2. The revision bits moved onto tie cells of their own (commit b7887f1), so
   that B0 can change them in metal (Design review of tcs, R3-6).
3. Release 1.2 gates each SRAM macro's clock with its chip enable, inside
   the SRAM wrappers (section SRAM clocks). Its reason is the power split of
   the release 1.1 closure record (Design review of tcs, R5-1d): the macros'
   clock pins drew 34.5 mW in every cycle, and gates put into a copy of the
   netlist failed equivalence, which compares a macro's clock pin. Nothing
   else in the RTL changed.

Each changed A0's layout, and A0 was rebuilt on the same outline. Releases
1.3 and 1.4 change no RTL.

The release 1.0 run, one ``make signoff`` from a clean checkout of commit
470d902, gave ``SIGNOFF PASS`` on A0 and ``SIGNOFF OPEN`` on B0, whose only
open item was the frozen M1 tool row (release sign-off record).

Release 1.1 keeps the RTL and the constraints and reworks the layout: the
scan chains follow the clock trees, the hold repair reads the SDC after the
parasitics and pads only the ends that miss its margin, and B0's stages keep
the wiring of the nets they touch. Its release run, from a clean checkout of
commit bf97a2e, gives ``SIGNOFF OPEN`` on both revisions. A0 fails only the
new power goal (93.5 mW at TT against at most 91.4 mW), which stays open with
its cause, and B0 that goal and the frozen M1 tool row (49 nets, all V1 vias,
and the XOR of B0's GDS against A0's through M1 empty). A0 carries 4,044 hold
cells, within the budget of 4,500, and 56,544 routed instances. The issue loop
keeps 175.1 ps in A0 and 174.5 ps after B0a at SS, against the 130 ps that
B0a needs. Figures are in the release 1.1 sign-off record.

Release 1.2 gates the SRAM clocks in the RTL (change 3 above), sizes up the
register gates and hangs each SRAM's gate on the tree by its measured lead.
Its release run, from a clean checkout of commit 49aaa40, gives
``SIGNOFF PASS`` on A0 and ``SIGNOFF OPEN`` on B0, whose one open item is the frozen
M1 tool row (54 nets, all V1 vias, and the XOR of B0's GDS against A0's
through M1 empty). A0 draws 89.03 mW at TT in the workload run, under
the goal of 91.4 mW, and carries 3,864 hold cells and 55,896 routed
instances. The issue loop keeps 141.9 ps in A0 and 138.7 ps after B0a at
SS. Figures are in the release 1.2 sign-off record.

Release 1.4 adds the 900 MHz speed grade of ``sclk`` on the layout of the
800 MHz grade, with the RTL of release 1.3 (section Clocks, resets and
modes). Every spare cluster gains a BUFx4f, which now drives B0a's flags to
the pair check and B0b's dropped-return net (sections Spare cells, B0a and
B0b). ``make final`` checks B0a's reserve of 100 ps on B0a's own paths in
place of the 130 ps in the issue loop. The hand-off views come in one timing
set for each grade, and B0 runs in scan shift as A0 does (``make
shift_power_b0``). ``make signoff`` runs the sign-off configurations of A0 and B0 at both
grades, the two grades of a revision side by side, then the shift power of
both revisions, then the timed scan shift. The release run of release 1.5, from a
clean checkout, gives ``SIGNOFF PASS`` on A0 at both grades and
``SIGNOFF OPEN`` on B0 at both grades, open only on the frozen M1 tool row.
Setup at SS is +174.4 ps at 800 MHz and +35.4 ps at 900 MHz in both
revisions, and hold at FF +4.7 ps (B0 +3.5 ps). The run is recorded in the
release 1.5 record.

``WAVE_SLOTS`` stays at 32 rather than 48, the size nearest the estimated
50,000 cells, because 48 misses setup and the issue loop's 130 ps at
placement.

The mutant check passes at 27 of 30 over all modules and 16 of 20 in control
logic on its default draw, at 27 of 30 and 17 of 20 with ``--seed 3`` and at 30
of 30 and 20 of 20 with ``--seed 5``, against bars of 85% and 70%. These are
runs made before the pairs run's case ``completion_from_head`` was in the
bench, and the runs of release 1.3 on main replace them. The sign-off
command's own proof over the whole block stays undecided on survivor 103 of
the default draw and still counts it. Survivor 103 is proved equal to the RTL
at the ports of ``tcs_return`` by k-induction at depth 8 from both start
states (``make mutant_proofs``). Survivor 17 of seed 3 keeps a taken gradient
descriptor live in its queue entry, as fault F10 of the shared queue entry
does, and ``completion_from_head`` catches it. Survivor 22 of seed 3, a hold
value used only when every slot is allowed, is proved equal only under the
slot table's rule that a ready slot stays ready until its issue step, which is
argued, not proved. Survivors 98 and 108 of the default draw, which by
reading move only the tag ring's read timing and the cycle in which an A0 pair's first beat may
leave, are undecided (``make mutant_proofs_open`` fails). Each other survivor
changes a gather order or timing that the interface leaves free, or changes
nothing that the simulator can see: an index out of range that Verilator reads
as the in-range word, a descriptor written to the SRAM once more, and the data
written for a return sampled in the cycle its tag becomes outstanding, which
the interface leaves undefined (verification closure record of release 1.3,
section Mutant survivors). Coverage is 100% of
lines and 99.1% of branches in A0, 98.8% in B0.

The pipeline protocol model follows the shared queue entry at two entries and
three tags, and at three entries and four tags in a smaller environment, once
with a freed entry's second tag cleared (every check, liveness included) and
once with it kept as in the flops (A0, no liveness). Each run keeps within
the five-minute limit of ``make model``, and the two covers that only that
size reaches are hit (protocol model notes, section Three entries and four
tags). What else stays open is listed in the release notes.
