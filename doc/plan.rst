Plan of tcs
===========

Units and pipeline
------------------

Intake
~~~~~~

``seq_in`` is registered at the pin, and the registered beat enters a
two-entry skid buffer. ``seq_in_ready`` is a flop, high while the skid buffer
can take every beat that may still arrive. The decoder takes one beat a cycle
from the buffer. A header waits until a wavefront slot is free (a bitmap with
a find-first), then writes the slot's wavefront, wake token and execution mask
and clears its beat count. Each fetch-word beat writes its two words into the
two fetch-word SRAMs at the same address, the even word into bank 0 and the
odd word into bank 1, at address ``{slot, word[2:1]}``, and adds 8 (plain) or
16 (gradient) to the slot's beat count for each valid word. After the last
word beat the slot becomes active. Configuration packets go to config.

Slots
~~~~~

Each wavefront slot holds: busy and active flags, wavefront, wake token,
execution mask, word count, current word index, the current fetch word (read
once from the fetch-word SRAMs when the slot moves to a new word), current
thread group, gather state, the gather rows of its next beat or pair, and the
remaining-beat count. The count is loaded at intake with the clause's total
beats and counted down only at write-back, so the wake can come only after
the last beat of the last word.

Gather
~~~~~~

Gather picks, round-robin, one active slot a cycle whose next beat has no rows
yet, reserves one row (plain) or two rows (gradient pair) from the free-row
list of the 64-row gather buffer, and sends one or two register-file read
requests (coordinate register, then gradient register) through the request
register. The rows of requests already sent wait in an in-order queue, since
the register file answers in order. Each answer is registered at the pin,
staged once more, and written into its row. The extra stage tells issue one
cycle ahead whether the gather SRAMs are taken by a write. When every row of a
slot's next beat or pair is written, the slot is ready for issue.

Issue
~~~~~

The one-cycle loop. Each cycle issue picks one ready slot round-robin and
checks, in the same cycle, the enable, a credit, a free return slot and room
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
only stalls and neither can fall between the beats.

The credit counter and the free-return-slot count are plain binary registers.
The free list is a FIFO of tags, full at reset. The row data is read from the
gather SRAMs, and the next cycle loads it with the header into the request
register at the pin.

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

Config
~~~~~~

Configuration writes and reads come from intake in order. Reads answer through
a fixed pipeline into the ``seq_rsp`` register.

Pass-through
~~~~~~~~~~~~

``fab_in`` is registered in a stage in the north band and again in a stage in
the south band, both on ``fclk`` and reset from ``frst_n``.
