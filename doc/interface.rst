Interface of tcs
================

The block ``tcs`` connects the clause sequencer (north), the register file
(west) and the texture unit (east) of one shader core, and carries the
memory-fabric bus from north to south. Everything here is what is seen at the
ports and in the configuration registers. Internal structure is in the plan.

Parameters
----------

=============== ======= ==================================================
Name            Value   Meaning
=============== ======= ==================================================
``WAVE_SLOTS``  32      wavefront slots, that is clauses in flight (24 to 48)
``RET_SLOTS``   256     return slots, that is request beats in flight (fixed)
``SCAN_CHAINS`` 64      scan chains (inputs and outputs)
=============== ======= ==================================================

Clocks and resets
-----------------

=========== ===== ============================================================
Port        Dir   Description
=========== ===== ============================================================
``sclk``    in    block clock, 800 MHz; every port except ``fab_*`` and scan
``fclk``    in    pass-through clock, 1.0 GHz, asynchronous to ``sclk``
``srst_n``  in    active-low reset of the ``sclk`` domain, asynchronous
``frst_n``  in    active-low reset of the ``fclk`` domain, asynchronous
=========== ===== ============================================================

Each reset pin goes through a two-flop synchronizer in its own domain, and
every other flop of that domain is reset synchronously from the synchronizer
output. Each clock must run while its reset is low, and a reset must stay low
over at least two rising edges of its clock. Until the first such reset the
outputs are not defined. The other domain keeps running.

For ``sclk``, number the rising edges from the one that first samples
``srst_n`` low as edge 0. From then on these outputs are low after edge 3 at
the latest: ``seq_in_ready``, ``rf_rd_req_valid``, ``rf_wr_valid``,
``tex_req_valid``, ``seq_wake_valid`` and ``seq_rsp_valid``. A transfer at
edge 0 or later is lost, and inputs (``seq_in_valid``, ``rf_rd_valid``,
``tex_credit``, ``tex_ret_valid``) are ignored. Numbering again from the edge
that first samples ``srst_n`` high as edge 0, the outputs stay low until
edge 3, at which they may first rise, and the first input that is taken is
the one sampled at edge 4. An ``sclk`` reset returns every configuration
register to its reset value, empties every slot and returns every credit.
``srst_n`` is the shader core's ``sclk`` reset, so the sequencer, the register
file and the texture unit are reset with the block and no transfer is carried
across a reset.

A reset of ``fclk`` clears both pass-through stages. For ``fclk``, number the
rising edges from the one that first samples ``frst_n`` low as edge 0, and
``fab_out`` reads zero after edge 2. Numbering again from the edge that first
samples ``frst_n`` high as edge 0, the first ``fab_in`` value that passes is
the one sampled at edge 2.

All data and valid ports of the ``seq_``, ``rf_`` and ``tex_`` interfaces are
registered next to the pin. The two ready inputs ``rf_rd_req_ready`` and
``rf_wr_ready`` are the exception: each acts on its output register in the
cycle in which it arrives.

Sequencer interface (north)
---------------------------

================== ===== ====== ================================================
Port               Dir   Width  Description
================== ===== ====== ================================================
``seq_in_valid``   in    1      intake beat valid
``seq_in_ready``   out   1      intake ready, driven from a flop
``seq_in_data``    in    160    intake beat
``seq_wake_valid`` out   1      one-cycle pulse: a clause has completed
``seq_wake_data``  out   16     the completed clause's wake token
``seq_rsp_valid``  out   1      one-cycle pulse: configuration read data
``seq_rsp_data``   out   32     configuration read data
================== ===== ====== ================================================

A beat is transferred at each rising edge of ``sclk`` at which
``seq_in_valid`` and ``seq_in_ready`` are both high. The sequencer must hold
``seq_in_data`` and keep ``seq_in_valid`` high until the transfer. The block
lowers ``seq_in_ready`` when it has no room, and raises it again once it has room.
Outside reset it is low only while a header would find no free slot (the
word beats of a clause already taken apart, as given below) or while a
header or fetch-word beat waits in intake (section Configuration), and it
rises again once that beat has been decoded.

Beat kinds, chosen by ``seq_in_data[159:158]``:

====== ================ ==========================================================
Code   Kind             Fields
====== ================ ==========================================================
``00`` clause header    ``[157:155]`` fetch words minus one (1 to 8 words),
                        ``[154:149]`` register-file wavefront,
                        ``[148:133]`` wake token,
                        ``[63:0]`` execution mask, bit ``8g+i`` for thread ``i``
                        of thread group ``g``
``01`` fetch words      ``[63:0]`` the even word, ``[127:64]`` the odd word
``10`` config write     ``[143:136]`` register address, ``[31:0]`` data
``11`` config read      ``[143:136]`` register address
====== ================ ==========================================================

Bits not named above are ignored. A clause is a header followed by exactly
``ceil(n/2)`` fetch-word beats for ``n`` words, with word 0 in the low half of
the first beat. For an odd ``n`` the upper half of the last beat is ignored.
Until all of a clause's word beats have been taken, every beat is taken as
fetch words whatever its code, so configuration packets must not be placed
inside a clause. Configuration packets take effect in the order in which they
are taken, after every beat taken before them.

A header is taken only when a wavefront slot is free. With every slot busy,
``seq_in_ready`` stays low until a clause completes, except for the word
beats of a clause already taken, so configuration packets wait as well.
Apart from waits in intake, it stays high while two or more of those word
beats are to come, and while only the last is to come it is high in every
other cycle until that beat is taken. A beat of kind ``01`` outside a clause
is taken and ignored, whatever its other bits hold. It is no configuration
read, so it gives no response on ``seq_rsp``, and it writes no fetch word
and changes no register.

Fetch word
~~~~~~~~~~

=========== ===== ==========================================================
Bits        Width Field
=========== ===== ==========================================================
``[63]``    1     gradient: the fetch sends a gradient beat after each
                  coordinate beat
``[62:58]`` 5     texture operation (passed to the texture unit)
``[57:50]`` 8     resource (passed)
``[49:45]`` 5     sampler (passed)
``[44:37]`` 8     coordinate register
``[36:29]`` 8     gradient register (read only for a gradient fetch)
``[28:21]`` 8     destination register
``[20:17]`` 4     component mask, bit ``c`` for component ``c`` (x, y, z, w)
``[16:15]`` 2     return format
``[14:0]``  15    texel offsets (passed)
=========== ===== ==========================================================

Wake
~~~~

When the last beat of the last fetch word of a clause has been written back
(or counted, for a beat that writes nothing), ``seq_wake_valid`` is high for
one cycle with that clause's wake token on ``seq_wake_data``. There is no
ready, and at most one wake leaves per cycle. Wakes of different clauses come
in completion order, which need not be intake order. The wavefront slot is
free again in the cycle after the wake.

From the rising edge that samples the last return beat of a clause at
``tex_ret_valid`` to the rising edge after which ``seq_wake_valid`` is high,
at most 8 cycles pass when ``rf_wr_ready`` is high and no other return is
waiting for write-back.

Configuration
~~~~~~~~~~~~~

Each configuration read gives exactly one response: ``seq_rsp_valid`` is high
for one cycle with the data on ``seq_rsp_data``. It comes 3 cycles after the
packet is taken when no beat waits ahead of it in intake. A header or
fetch-word beat waits in intake while issue or a word load reads the
fetch-word SRAMs, and a header also while no wavefront slot is free, and a
packet behind it answers later by as many cycles. Responses come in the
order of the reads. A read of an address that is not listed returns zero. A
write to a read-only or unlisted address is ignored.

======= ========== ====== ======= ==============================================
Address Name       Access Reset   Fields
======= ========== ====== ======= ==============================================
0x00    CONTROL    R/W    0x1     ``[0]`` issue enable
0x01    CREDITS    R/W    32      ``[6:0]`` configured texture credit count
0x02    STATUS     RC     0x0     ``[0]`` credit overflow, ``[1]`` spurious
                                  return in B0, reads zero in A0
0x03    LEVELS     R      ---     ``[6:0]`` available credits,
                                  ``[16:8]`` free return slots,
                                  ``[29:24]`` busy wavefront slots
0x04    ID         R      ---     ``[7:0]`` ``WAVE_SLOTS``, ``[15:8]`` revision
                                  (0xA0 in A0, 0xB0 in B0)
======= ========== ====== ======= ==============================================

Other bits read as zero. For access RC, a read returns the bits and clears
them, and a write is ignored. CONTROL.enable stops issue when 0. Intake,
gather, return and write-back keep running, so a disabled block still accepts
clauses and drains its returns. A write that clears the enable stops issue
from the cycle in which intake decodes it. Beats picked before then still
leave, and so does the second beat of a gradient pair whose first beat has
left. While
credits and return slots are available, the last of them leaves within 12
cycles of the write being taken, and later by the cycles in which it waits in
intake behind a header or fetch-word beat.

While issue is disabled, no clause with beats left can complete, so headers
can fill every wavefront slot. ``seq_in_ready`` then stays low, and the write
that sets the enable again can never be taken. Software must keep slots free
while issue is disabled, for example by sending fewer than ``WAVE_SLOTS``
clauses until it has written CONTROL to 1 again.

CREDITS holds the number of request entries of the texture unit. The credit
counter starts at the reset value. A write to CREDITS takes effect only while
CONTROL.enable is 0 and every credit has returned (LEVELS.credits equals
CREDITS), and only when the whole data word ``[31:0]`` lies from 2 to 64, so
bits ``[31:7]`` must be zero. It then stores bits ``[6:0]`` in CREDITS and
loads the credit counter with the new value in the same cycle. A beat that
issue still held when the write was taken can leave in that same cycle (the
second beat of a gradient pair, which may leave while issue is disabled), and
it then takes its credit from the new value, so the counter is loaded with the
new value less one. Any other write to CREDITS is ignored, so the count can never disagree with the texture
unit's free entries. Software that wants a new count writes CONTROL to 0, waits for
LEVELS.credits to equal CREDITS, writes CREDITS, reads it back and writes
CONTROL to 1. The smallest count is 2 so that a gradient pair never waits
forever.

STATUS bits are sticky. A bit set in the same cycle as the read that clears
it stays set for the next read. A credit that arrives while the available
count already equals CREDITS is not added and sets STATUS[0].

The cycle of a read is its command stage. Number the rising edges so that
``seq_rsp_valid`` is high with the read's response after edge R. The command
stage is the cycle from edge R-2 to edge R-1, and a return beat sampled at
edge k is judged in the cycle from edge k to edge k+1. A spurious return
(STATUS[1] in B0) sampled at edge R-3 or earlier therefore shows in this
read, and one sampled at edge R-2 or later shows in the next read of STATUS.
When no beat waits ahead of the read in intake, R is 3 edges after the edge
that takes the read, so a spurious return sampled at that same edge shows in
the read and one sampled an edge later shows in the next read. STATUS[0]
follows the same edges, for a credit sampled at edge k.

LEVELS returns the counts as they stand in the command stage. A credit
sampled at edge k counts from edge k+1. A beat takes its credit and return
slot at the edge two before the one that samples its ``tex_req_valid`` high.
A return slot is free from the edge after its return leaves write-back:
after its write is transferred, or, for a return that writes nothing, once
every return that arrived before it has left. A clause is busy from the edge
that ends the cycle in which intake decodes its header until the edge after
which its ``seq_wake_valid`` is high.

Register-file read interface (west)
-----------------------------------

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``rf_rd_req_valid`` out   1      read request valid
``rf_rd_req_ready`` in    1      read request ready
``rf_rd_req_addr``  out   17     ``{wavefront[5:0], register[7:0], group[2:0]}``
``rf_rd_valid``     in    1      read data valid
``rf_rd_data``      in    1024   eight threads of vec4 FP32
=================== ===== ====== ==============================================

A request is transferred at each rising edge at which ``rf_rd_req_valid`` and
``rf_rd_req_ready`` are high. While valid is high and ready is low, the block
holds the address. The register file answers every request exactly once, in
request order, with ``rf_rd_valid`` high for one cycle, at least one cycle
after the request was taken. The read data has no ready: the block always
takes it. It never has more requests outstanding than gather buffer rows
reserved for them (64).

Thread ``t`` of the group, component ``c``, is ``rf_rd_data[128t+32c +: 32]``.
The same layout holds for the request, return and write data below.

Register-file write interface (west)
------------------------------------

================= ===== ====== ================================================
Port              Dir   Width  Description
================= ===== ====== ================================================
``rf_wr_valid``   out   1      write valid
``rf_wr_ready``   in    1      write ready
``rf_wr_addr``    out   17     ``{wavefront[5:0], register[7:0], group[2:0]}``
``rf_wr_mask``    out   32     bit ``4t+c`` writes component ``c`` of thread ``t``
``rf_wr_data``    out   1024   write data
================= ===== ====== ================================================

A write is transferred at each rising edge at which ``rf_wr_valid`` and
``rf_wr_ready`` are high. While valid is high and ready is low, the block
holds address, mask and data. The mask is the thread's execution bit ANDed
with the component mask of the fetch word. Data bits under a mask bit of 0
have no defined value. A return beat whose mask would be all zero (the second
beat of a gradient pair, an empty component mask, or a thread group with no
active thread) is counted for its clause and produces no write.

Written data for thread ``t`` follows the return format of the fetch word,
where ``r[k]`` is component ``k`` of the thread's returned vec4:

====== ============ ===========================================================
Format Name         Register component ``c`` receives
====== ============ ===========================================================
0      packed       ``r[k]``, where ``k`` is the number of mask bits below ``c``
1      in place     ``r[c]``
2      broadcast x  ``r[0]``
3      broadcast w  ``r[3]``
====== ============ ===========================================================

For example, with mask ``0b1010`` and format 0, component y gets ``r[0]`` and
component w gets ``r[1]``.

Texture request interface (east)
--------------------------------

================= ===== ====== ================================================
Port              Dir   Width  Description
================= ===== ====== ================================================
``tex_req_valid`` out   1      one-cycle pulse per request beat
``tex_req_data``  out   1088   request beat
``tex_credit``    in    1      one credit returned per cycle in which it is high
================= ===== ====== ================================================

There is no ready. The block sends a beat only while it holds a credit, and
each beat takes one. At most one beat leaves per cycle.

=============== ===== ========================================================
Bits            Width Field
=============== ===== ========================================================
``[1023:0]``    1024  thread data: coordinates, or gradients in a gradient
                      beat, as the register file answered them, for all eight
                      threads of the group, active or not
``[1031:1024]`` 8     tag (return slot)
``[1036:1032]`` 5     texture operation
``[1044:1037]`` 8     resource
``[1049:1045]`` 5     sampler
``[1064:1050]`` 15    texel offsets
``[1072:1065]`` 8     thread mask of the group
``[1073]``      1     gradient pair
``[1074]``      1     second beat of a gradient pair (the gradient beat)
``[1080:1075]`` 6     register-file wavefront
``[1083:1081]`` 3     thread group
``[1087:1084]`` 4     component mask
=============== ===== ========================================================

A plain fetch word sends eight beats, one per thread group in order 0 to 7. A
gradient fetch word sends eight pairs, the coordinate beat and then the
gradient beat of each group. No beat of another slot comes between the two
beats of a pair. In A0 the second beat can wait for a credit or a free return
slot, since the first beat needs only one of each. It waits for nothing else,
and it is sent even if CONTROL.enable has been cleared since the first beat.
In B0 the first beat waits for two of each, so the two beats leave in
consecutive cycles. The texture unit answers the second beat of a pair with a
completion that carries no data.

Texture return interface (east)
-------------------------------

================= ===== ====== ================================================
Port              Dir   Width  Description
================= ===== ====== ================================================
``tex_ret_valid`` in    1      return beat valid
``tex_ret_data``  in    1056   ``[1023:0]`` data, ``[1031:1024]`` tag,
                               ``[1032]`` completion without data,
                               ``[1055:1033]`` reserved
================= ===== ====== ================================================

There is no ready: the block takes one beat in every cycle in which
``tex_ret_valid`` is high. Returns may come in any order and at any latency of
at least one cycle after their request. The block does not read the completion
flag or the reserved bits, since the slot's own record says whether the beat
carries data.

Return slots
~~~~~~~~~~~~

A return slot (tag) is taken from the free list when its request beat is sent,
is outstanding until a return with its tag arrives, and is free again once the
return has been written back or counted. A tag is never reused before that. A
return whose tag is not outstanding (never sent, already answered, or freed)
is dropped and changes nothing. In B0 it also sets STATUS[1].

A tag counts as outstanding from the rising edge that loads its beat into the
request register, which is one cycle before the beat is at the pins. A return
on that tag sampled in that one cycle cannot be an answer, but it is taken as
one, and the data that write-back then writes for it is undefined. The texture unit must not look up its own entries by tag either: a tag
can be sent again while the texture unit still holds the credit of its earlier
request, since credits may come back after their answers.

Pass-through (north to south)
-----------------------------

=========== ===== ====== ======================================================
Port        Dir   Width  Description
=========== ===== ====== ======================================================
``fab_in``  in    544    fabric bus from the core to the north
``fab_out`` out   544    fabric bus to the core to the south
=========== ===== ====== ======================================================

``fab_out`` equals ``fab_in`` delayed by exactly two ``fclk`` cycles: a value
sampled at edge ``k`` is on ``fab_out`` after edge ``k+1``. There is no other
logic.

Scan
----

================ ===== ============= ==========================================
Port             Dir   Width         Description
================ ===== ============= ==========================================
``scan_en``      in    1             shift enable, 0 in function mode
``scan_in``      in    SCAN_CHAINS   chain inputs
``scan_out``     out   SCAN_CHAINS   chain outputs
================ ===== ============= ==========================================

The RTL declares the scan ports and ties ``scan_out`` low. The flow swaps
every flop for a scan flop and stitches the chains. Chains 0 to 59 hold
``sclk`` flops and chains 60 to 63 ``fclk`` flops, each at most 512 flops long.
``scan_en`` also holds every clock gate open. In shift both clocks run at
100 MHz with ``scan_en`` at 1 and both resets held inactive, and the
functional outputs are not defined.

Ordering and conflicts
----------------------

Where two requests can meet on one slot, tag, row or port, the outcome is:

- Fetch words of one clause are sent in word order, and the beats of a word in
  group order. Beats of different clauses interleave in any order.
- Accesses by different fetch words of one clause are unordered. No word of a
  clause may read or write a register component that another word of the same
  clause writes. A dependent fetch goes in a later clause, issued after the
  first clause's wake.
- Two clauses of the same wavefront may be in flight at once. Their accesses
  are unordered, and the same rule applies across them.
- Returns may come in any order. Write-back takes returns in the order in
  which they arrived, so writes of one clause reach the register file in
  return order.
- A credit that arrives in the cycle in which a beat is sent is counted, and
  the beat takes one. The overflow check uses the count before that cycle.
- A credit sampled on ``tex_credit``, and a tag whose return has left the
  write port or been counted, can be used by issue within 4 cycles. A
  gradient pair whose second beat waits for one of them sends it within 8
  cycles after that.
- From the edge that samples the register file's answer for the last row of
  a slot's next beat or pair, each other slot sends at most two beats or
  pairs ahead of it, in A0 and B0.
- A wavefront slot freed by a wake is available for a header from the next
  cycle.
- A write to CONTROL acts on issue as described under Configuration. A write
  to CREDITS is judged a cycle after intake decodes it. It counts every
  credit sampled at or before the edge that takes it, when no beat waits
  ahead of it in intake. A packet taken after either write sees its effect.
  A read of STATUS that meets a new event in the same cycle leaves the new
  bit set.

Revision B0
-----------

B0 is A0 with three changes made in metal only. Everything above holds for
B0 as well, apart from what this section changes.

============================== ========================== ===========================
Item                           A0                         B0
============================== ========================== ===========================
first beat of a gradient pair  one credit and one free    two credits and two free
                               return slot                return slots
STATUS[1]                      reads zero                 spurious return, sticky
ID[15:8]                       0xA0                       0xB0
============================== ========================== ===========================

Gradient pairs
~~~~~~~~~~~~~~

The first beat of a gradient pair is sent only in a cycle in which the
available credits and the free return slots, the two counts that LEVELS
reports, are both at least 2. A credit sampled in the same cycle is counted
from the next one, as in A0. The second beat then always leaves in the cycle
after the first, so the two beats of a pair are sent in consecutive cycles and
never split across a stall. A plain beat still needs one of each, and a pair
still waits for nothing else that is seen at the ports.

A slot that holds the pick keeps it until its beat is sent, so while a pair
waits for its credits or return slots no beat of another slot is sent, and
every credit and return slot that comes back in the meantime stays for it.
A pair that waits only for credits or return slots sends its first beat
within 4 cycles after the credit sampled on ``tex_credit``, or the tag whose
return has left the write port or been counted, that brings the later of the
two counts to 2. That is the bound of section Ordering and conflicts for any
beat. Its second beat follows in the next cycle. Because CREDITS is at least
2, the wait ends once the texture unit has returned two credits and answered
two of the beats it holds.

Spurious-return flag
~~~~~~~~~~~~~~~~~~~~

STATUS[1] is set by a return beat whose tag is not outstanding (section
Return slots). The beat is still dropped and changes nothing else. Several
such returns before a read show as one bit. The bit is sticky and is read
and cleared like STATUS[0], at the edges given in section Configuration.

A reset of ``sclk`` alone clears STATUS[1], and a reset of ``fclk`` leaves it
as it is. Return beats sampled while the ``sclk`` domain is in reset are
ignored and set nothing. The first read that can follow a reset is taken at
edge 4 of section Clocks and resets, and it returns STATUS[1] = 0 unless a
return beat is sampled at that same edge 4. No tag is outstanding after a
reset, so that beat is dropped and the read returns STATUS[1] = 1. STATUS[0]
behaves alike for a credit sampled at edge 4, since the credit count already
equals CREDITS.

Revision
~~~~~~~~

ID[15:8] reads 0xB0. ID[7:0] and every other register read as in A0.
