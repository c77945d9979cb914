=========================
Balonne-LLR specification
=========================

Balonne-LLR is the link retry block of one 400GbE port. It sits between the MAC
and the PCS and protects the link against codewords that the RS(544,514) decoder
can't correct. On transmit it adds a CRC-32 and a tag to every codeword, keeps a
copy until the far end acknowledges it, and follows every group of eight data
codewords with a parity codeword that is their XOR. On receive it checks every
codeword, rebuilds a group's single lost member from the other eight, and asks the
far end to send again (go-back-N) when a group loses more than one. The NIC has two
ports, so the block is hardened once as a flat level named ``balonne_llr`` and placed
twice.

The block is built in ASAP7 for a clk_port of 1.125 GHz, with eight
``fakeram7_256x256`` macros, and its size is given in section `Size and outline`_.
Ports, port rules and registers are specified in the document "Balonne-LLR
interface". This document describes how the block works and gives the numbers that
the RTL, the testbench, the reference model and the flow have to agree on.

Codewords, groups and sets
==========================

Codeword format
---------------

A codeword's message is ten beats of 512 bits, sent on consecutive cycles as beats
0 to 9, and a 20-bit tag that travels beside the data on the PCS ports. The last 32
bits of beat 9 (bits [31:0]) hold the CRC. The MAC hands over beat 9 with those
bits at any value and the framer overwrites them.

The tag has three fields:

=======  =============  ==========================================================
Bits     Field          Meaning
=======  =============  ==========================================================
[12:0]   sequence       sequence number, 0 to 7,343
[14:13]  group          group of the codeword within its set, 0 to D - 1
[19:15]  position code  kind of codeword and its place in the group (table below)
=======  =============  ==========================================================

=============  =================================================================
Position code  Codeword
=============  =================================================================
0 to 7         data codeword at position p = code
8 to 15        filler codeword at position p = code - 8
16             parity codeword of the group
17             control codeword
18 to 31       reserved. A received reserved code is a tag error, and the
               codeword is treated as an erasure.
=============  =================================================================

Sets
----

Numbered codewords (data, filler and parity) are sent in sets. D is the interleave
depth, the top-level parameter ``INTERLEAVE_DEPTH``. A set is 9D codewords long:
8D data or filler codewords followed by D parity codewords. For a sequence s the
set index is i = s mod 9D and the set starts at s - i. The data codewords go round
the groups in turn, so that

* for i < 8D the codeword is data or filler of group i mod D at position i div D,
* for i >= 8D it is the parity codeword of group i - 8D.

Any D consecutive codewords then fall into D different groups. A burst of up to D
lost codewords costs each group at most one member, which the group's parity can
rebuild.

As an example, take D = 3 and the second set of the sequence space, which starts at
sequence 27. The table gives the sequence of every codeword by group and position.

========  =======  =======  =======
Position  Group 0  Group 1  Group 2
========  =======  =======  =======
0         27       28       29
1         30       31       32
2         33       34       35
3         36       37       38
4         39       40       41
5         42       43       44
6         45       46       47
7         48       49       50
parity    51       52       53
========  =======  =======  =======

Sequence 40 has set index 13, so it is group 1 at position 4 and its tag is
0x22028. The parity of group 2 carries tag 0x84035. Both buffers have 51 slots and
a codeword lives in slot s mod 51, so this set uses slots 27 to 50 for its data and
slots 0 to 2 for its parity codewords.

The interleave depth is 3 in the shipped block, and 2 is also supported. Any other
value stops elaboration, because the top then instantiates a module that doesn't
exist. Section `Interleave depth 4`_ explains why a depth of 4 is excluded.

Sequence numbers
----------------

Sequences count modulo 7,344, which is a multiple of the set lengths at D = 2, 3 and 4
(18, 27 and 36) and of the 51 slots. A codeword's set, group,
position and slot therefore follow from its sequence alone, also across the wrap.
At D = 3 the last set before the wrap starts at 7,317 and sequence 0 starts a new
set in slot 0.

Sequence a is *after* sequence b when (a - b) mod 7,344 lies in 1 to 3,671. Every
window in the design is shorter than 100 sequences, so this comparison is never in
doubt. In this document "below", "before" and the operators < and <= on sequences
mean this modular order.

CRC
---

The CRC is CRC-32 with the polynomial 0x04C11DB7, an initial value of 0xFFFFFFFF,
no reflection and no final XOR. The message is the ten beats in order, beat 0
first and bit 511 of each beat first, with beat 9 bits [31:0] replaced by
{12'h000, tag}. The framer writes the resulting register value into beat 9
[31:0]. The receiver computes the same with the received tag and compares the
result with the received beat 9 [31:0].

The tag is inside the CRC, so a codeword whose tag was damaged fails its CRC. The
data tag and the filler tag of one position differ only in tag bit 18, so the CRCs
of one payload under the two tags differ by the constant 0x0762B21C, whatever the
position. The repair engine uses this to check a rebuilt codeword against both
kinds with one CRC unit.

Parity, filler and control codewords
------------------------------------

A *parity codeword* is the beatwise XOR of the eight data or filler codewords of
its group, over all 512 bits of every beat, CRC fields included. It has no CRC of
its own, its beat 9 [31:0] being whatever the XOR gives, and the receiver never
checks one. A parity is erased only by the PCS flag. Its tag holds its sequence,
its group and position code 16.

A *filler codeword* has an all-zero payload (beats 0 to 8 and beat 9 [511:32]) and
a CRC computed with the filler tag of its position. The framer makes a filler when
the MAC stops inside a set, so that every set closes in bounded time (section
`Fillers`_). A filler takes a slot and the whole data path like data. The receiver
uses fillers for repair and never delivers them.

A *control codeword* carries the state of the reverse direction: the acknowledge,
the NAK count and the restart handshake. It has sequence 0, group 0 and position
code 17 (tag 0x88000), takes no slot and belongs to no set. Every control codeword
repeats the whole current state, so losing one costs nothing but time. Its fields
sit in beat 0 and every other payload bit is zero. Beat 9 [31:0] holds its CRC,
computed like that of a data codeword.

===========  ===========  ========================================================
Beat 0 bits  Field        Meaning
===========  ===========  ========================================================
[12:0]       ack          the sender's acknowledge for the peer's stream, the
                          earlier of R and g + 1 (section `Resolve point and
                          delivery`_), which is X while it waits for a replay
[16:13]      nak_count    NAK count of the sender's receiver, wrapping at 16,
                          0 after a clk_port reset
[17]         restart_req  the sender was reset and has not yet seen the peer's
                          answer
[18]         restart_ack  the sender has seen the peer's restart_req and set its
                          receive state from it
[19]         epoch        the sender's restart epoch (section `Restart`_)
[20]         peer_epoch   the epoch of the last announcement that the sender
                          took from the peer, 0 after the sender's reset
[31:21]      zero
[44:32]      base         start of the oldest set that the sender still holds, or
                          its next sequence when it holds nothing. It is always a
                          set start. After the sender's own reset it is the
                          sender's first sequence.
[511:45]     zero
===========  ===========  ========================================================

Where control codewords may go
------------------------------

Control codewords carry no sequence, so a lost codeword is normally placed by the
gap that the next good numbered codeword shows. That is too late for the parity
codewords, which must be judged within the NAK bound (section `NAK bound`_). We
therefore keep control codewords out of the end of each set. While the link is up,
a control codeword may start at a boundary only if the last numbered codeword sent
had set index 7D - 1 or lower, or 9D - 1. After a reset the last index counts as
9D - 1. When a replay starts, or moves to a new acknowledge point, the set index of
the sequence just before the replay point counts. While the link is down a control
codeword may go at any boundary, so that a restart handshake is never held up by a
set that can't be finished.

Control codewords may follow each other as often as they are requested, except
while a replayed codeword, a parity or a filler that closes a set waits to go. Then
at most one control codeword goes between two numbered codewords. A restarting
block therefore repeats its control codeword at the 256-cycle repeat interval
(section `Control codeword requests`_), and losing one costs nothing but that time.

At D = 3 this admits a control codeword after set indices 0 to 20 and after 26,
22 of the 27 boundaries of a set. From the first of the last D data codewords
(index 21) to the last parity (index 26) every codeword on the line is numbered, and
the receiver can count its way through that span.

Transmit
========

Framer
------

MAC beats enter an input register at the west edge. A two-stage CRC pipeline
follows: the first stage computes the data term of the beat and the second updates
the CRC state. A beat register then puts the CRC into beat 9. From the beat
register the codeword goes two ways, into the replay buffer (as a prefix, see
below) and on to the PCS output register at the east edge, through a mid-die
register where timing needs it. Fillers and control codewords enter at the framer
input and take the same CRC path. Parity and replayed codewords are read from the
replay buffer. The PCS output register selects between the framer path and the
replay buffer read path.

Scheduler
---------

At every codeword boundary the scheduler decides what goes next. The choices,
highest priority first, are:

1. a control codeword, when one is requested and the boundary admits one,
2. the next codeword of a running replay,
3. a parity codeword, once the set's data positions are complete (the D parity
   codewords go back to back),
4. a filler (section `Fillers`_),
5. a new codeword from the MAC, when transmit is enabled, the link is up and a slot
   is free,
6. nothing.

A started codeword always completes. ``mac_tx_ready`` stays low while any of the
first four choices uses the output and while no slot is free.

A codeword decided in cycle c has its beat 0 on ``pcs_tx`` in cycle c + 7. The
decision uses ``pcs_tx_ready`` as registered at the east edge, that is its value of
cycle c - 1, so a start in cycle t rests on ``pcs_tx_ready`` of cycle t - 8. A MAC
beat taken in cycle m is on ``pcs_tx`` in cycle m + 6. A fresh offer
(``mac_tx_ready`` rising in cycle m) needs ``pcs_tx_ready`` high in cycle m - 2, and
leaving the offer state costs one cycle with ``mac_tx_ready`` low. After a clk_port
reset the framer spends 3 cycles loading its first sequence, so its first offer can
come 4 cycles after the reset ends, once the link is up.

Fillers
-------

A set is open from its first data codeword until its data positions are complete
(data index 1 to 8D - 1 is next). The framer counts MAC silence, the cycles in which
it offers the MAC a codeword start (``mac_tx_ready`` high outside a codeword) and the
MAC does not start one. The count clears when the MAC starts a codeword and stops at
255. Cycles in which ``mac_tx_ready`` is low because of PCS backpressure are not
silence.

At a boundary the framer chooses a filler when the set is open, the link is up, the
slot rule admits the codeword, and one of the following holds:

* the silence count has reached FILLER_TIMEOUT,
* transmit is disabled,
* a filler was already sent in this set.

Once a set has had one filler, all its remaining data positions therefore become
fillers, and its parity codewords follow the last data position back to back. With
FILLER_TIMEOUT = 0 every data position after a set's first MAC codeword is a filler.
A set whose data positions are all fillers is never started, because a set only
opens with a data codeword.

Replay buffer
-------------

The replay buffer has four macros in two banks. Bank b holds the beats whose index
is b modulo 2. The two macros of a bank hold bits [255:0] and [511:256] of the same
beat, at the same address. Beat k of slot s sits in row 5s + (k div 2) of its
bank, rows 0 to 254. Each macro is single-ported, so a bank does one access a
cycle, either a read or a write.

Only data and filler codewords are written. A slot does not hold its codeword but
the running XOR of its group up to and including that codeword:

* prefix(k) = data(k) at position 0,
* prefix(k) = data(k) XOR prefix(k - D) at positions 1 to 7.

Fillers count as data here. The parity of a group is then simply the prefix of its
last member (set index 7D + g for group g), and a data codeword can be recovered
as prefix(k) XOR prefix(k - D), or prefix(k) alone at position 0.

Bank schedules on transmit
--------------------------

*Prefix read-modify-write.* While beat j of a new codeword is written, beat j + 1
of prefix(k - D) is read for the next cycle. The read data, the XOR and the macro
write pins form a one-cycle loop inside the bank's pin channel, estimated at about
400 ps of the 889 ps period with the macro's typical-only timing view. For a
codeword whose beat 0 is written in cycle c the banks see:

=======  ==================================  ================================
Cycle    Bank 0                              Bank 1
=======  ==================================  ================================
c - 1    read beat 0 of prefix(k - D)        write beat 9 of the previous
                                             codeword, if any
c        write beat 0 of prefix(k)           read beat 1 of prefix(k - D)
c + 1    read beat 2 of prefix(k - D)        write beat 1 of prefix(k)
...      ...                                 ...
c + 8    write beat 8 of prefix(k)           read beat 9 of prefix(k - D)
c + 9    read beat 0 for the next codeword   write beat 9 of prefix(k)
=======  ==================================  ================================

A codeword at position 0 needs no read. Back-to-back codewords keep the same
pattern because beat 9 is odd and beat 0 even.

*Parity read.* A parity codeword is read beat by beat from the prefix slot of its
group's last member, one read a cycle on alternating banks.

*Replay read.* A replayed data or filler codeword k reads prefix(k) and
prefix(k - D). The prefix(k - D) read trails by one beat, so in each cycle one bank
reads beat j of prefix(k) and the other reads beat j - 1 of prefix(k - D). The
first read of the next codeword falls in the cycle of the trailing beat 9, on the
other bank, so replay also runs at one beat per cycle. Replayed parity codewords
are read like parity.

No new codeword is admitted while parity or replay codewords use the output, so
reads and writes meet only where the two streams hand over. The read path is
aligned to the framer path so that at the handover each bank still does at most one
access a cycle. The testbench asserts this on the macro enables.

The read data of both banks merge in bank 1's pin channel on the way to the PCS
output register, which is clocked by bank 1's regional gate.

Slots and acknowledge
---------------------

The sender frees slots a set at a time. Once the peer's acknowledge is after the
set's last parity (ack >= set start + 9D), the whole set is freed. Let B be the
first sequence of the oldest set not yet freed. A new numbered codeword with
sequence s is admitted only if (s - B) mod 7,344 < 51.

The codeword at set index 7D opens the control-free span, and the framer must never
wait for a slot inside that span, or the NAK bound fails at the far end. It is
admitted only if the set's last parity fits as well, that is
(s - B) mod 7,344 < 52 - 2D (46 at D = 3, 48 at D = 2). The codewords at set
indices 7D + 1 to 9D - 1 then need no slot check, and neither do replays. At most
48 codewords (D = 3) or 50 (D = 2) are outstanding.

A good control codeword's ack A is taken when it lies between the oldest
unacknowledged sequence and the next sequence to send (both included). Any other
value is stale and ignored, so the acknowledge never moves backwards.

Replay
------

A replay resends every numbered codeword from the acknowledge point up to the last
one sent, in the original order (data, fillers and parity), and then carries on
with new codewords. A set that was open goes on from where it stopped. A replay is
requested when either:

* a good control codeword carries a nak_count that differs from the last one acted
  on (the sender then records it), or
* data is unacknowledged and the acknowledge has not moved for REPLAY_TIMEOUT
  cycles. The timer counts only while data is unacknowledged, and it restarts
  when the acknowledge moves and when a replay starts. It asks for no new replay
  while one that it asked for has not started and the acknowledge has not moved,
  nor while a started replay has not yet sent a parity codeword, so a short
  REPLAY_TIMEOUT can't cut every replay short of the parity that a waiting
  receiver needs. An acknowledge that moves before the asked replay starts may
  leave its replay point below B, and the timer then asks again REPLAY_TIMEOUT
  cycles after that move.

The request is registered, prepared for 3 cycles, armed at the next boundary, and
the replay runs from the cycle after that. A request whose replay point (for a NAK,
the ack field of the control codeword that brings the new count) lies outside B to
the next sequence (both included) starts no replay. The control codeword that brings
a new NAK count also brings the receiver's X (see `NAK and waiting for the
replay`_), so the acknowledge point is exactly where the receiver waits. A new
reason to replay during a replay restarts it from the new acknowledge point.

A replay must not put a control codeword inside the control-free span, where the
far end would count it as a numbered codeword. When a replay is requested while the
last numbered codeword sent has set index 7D to 9D - 2, the framer first finishes
that set. It sends fillers for the set's remaining data positions at once, then the
D parity codewords, and the first replayed codeword follows the last parity.

An acknowledge that is taken during a replay, or while a replay waits to start, and
that lies after the replay point moves the replay to the acknowledge point. Nothing
before it is sent again, because those slots may already be freed. If the
acknowledge point equals the next sequence, the replay ends.

Receive
=======

Checker and the claim check
---------------------------

PCS beats enter an input register at the east edge. The checker runs the same
two-stage CRC as the framer and gives its verdict after beat 9. The tag and the
uncorrectable flag are sampled on beat 0. The link state is sampled with receive
enable, when beat 0 is in the input register. The peer-restarting state is sampled
again at the last beat, and a numbered arrival that ends while the peer is
restarting is dropped, neither good nor an erasure. The checker decodes every good
control codeword, also back to back. A start marker inside an open codeword is
ignored, and the codeword is judged by its CRC as usual.

The beats of a codeword are written into the group buffer as they arrive, before
the verdict is known. A damaged tag could then overwrite a good codeword that is
still held, so at beat 0 the checker decides whether the claimed sequence c (the
tag's sequence field) may be written at all. We call this the *claim check*. Let g
be the last good numbered sequence, e the number of arrivals since g that were not
good (including one whose verdict is still pending), and a the pending claim, the
last claim accepted whose verdict has not yet come. The verdict clears a, whether
it is good or not, so a lost copy can be claimed again. The claim is accepted only
if all of the following hold:

* the uncorrectable flag is clear,
* the tag is consistent: its group and position code agree with its sequence
  (a data or filler code at a data index with the right group and position, or
  code 16 at a parity index with the right group),
* c is after a, or after g when no claim is pending,
* c <= g + e + 1,
* c lies in the window F to F + 50 (section `Resolve point and delivery`_),
* slot c is not already good and does not wait for a rebuild,
* receive is enabled, the link is up and the receiver is not waiting for a replay.
  While it waits, only c = X is accepted, and only when X is after a.

A rejected claim writes nothing. A claim refused because its slot waits for a
rebuild counts as an erasure. Control codewords are never written, only decoded.

Take D = 3 with sequence 3 erased and 4 to 13 held, so g = 13. Codeword 14 arrives
without the flag, but a bit of its tag has flipped and the sequence field reads 10.
Since 10 is not after 13 the claim is rejected and slot 10 keeps its good content.
The tag is also inconsistent, since sequence 10 is group 1 at position 3 while the
tag still says group 2, position 4. The CRC then fails, and codeword 14 counts as an
erasure.

Verdict
-------

When the CRC result is known the arrival is classified. A numbered codeword is
good when it is not flagged, its tag is consistent and its CRC matches. A parity
has no CRC, so it is good when it is not flagged and its tag is consistent, and it
then follows the same rules as data, except where the third case below says
otherwise. Every replay brings parity copies as well as data copies, and if those
copies counted in e, g + e would run ahead of the stream and groups would be judged
before their members had arrived.

* *Good numbered, claim accepted.* If c is not after g, it is a duplicate and is
  dropped. Otherwise sequences g + 1 to c - 1 were lost, each of them one of the e
  arrivals that were not good, and then g = c and e = 0. Slot c is marked good,
  with its kind (data or filler) taken from the tag, unless R has passed c by the
  time of the verdict. Such a copy is dropped, but it still moves g. A good verdict
  for a member whose rebuild is queued or running cancels that rebuild.
* *Good numbered, slot already good.* This is a replayed copy of a codeword that
  is held. Nothing is written. If c is beyond g + e + 1, it is a sequence error as
  in the next case, and otherwise the arrival moves g and e as a good arrival does.
* *Good numbered, claim rejected for another reason.* If c is not after g it is a
  duplicate and dropped. A duplicate below R is noted for the retry controller
  (section `Control codeword requests`_). Otherwise, if c lies outside F to
  F + 50, the buffer has overflowed and the receiver sends a NAK. F never passes
  g + 1, so such an arrival always lies beyond F + 50. This check comes first, so
  an arrival beyond both F + 50 and g + e + 1 is an overflow and not a sequence
  error. If c is beyond g + e + 1, a data or filler
  codeword shows a sequence error, and the receiver sends a NAK without counting
  the arrival in e. A parity there counts as not good, because its sequence field
  is not covered by a CRC and can't prove a gap. In the remaining cases the arrival
  counts as not good.
* *Good numbered, claim accepted but beyond g + e + 1 at its verdict.* The claim
  check counts pending verdicts, and one of them can turn out to be a duplicate or
  a control codeword. The arrival is then a sequence error for every kind, parity
  included, and the receiver sends a NAK.
* *Good control codeword.* Its fields go to the retry controller. It does not count
  in e.
* *Anything else* (flag set, CRC miss, reserved or inconsistent tag) is an erasure,
  and e grows by one.

Group buffer and its bank schedule
----------------------------------

The group buffer has the same four macros in two banks, the same 51 slots indexed
by sequence mod 51 and the same row layout as the replay buffer. Every slot has a
good bit and a kind bit (data or filler). Parity slots are known by their index.

Three agents use the banks. Each bank serves one of them a cycle, in this order:

1. *Reader.* It reads the ten beats of the slot being delivered on ten consecutive
   cycles on a fixed schedule, even beats from bank 0 and each odd beat from bank 1
   one cycle later, and these reads never wait.
2. *Arrival writes.* Each arriving beat is loaded into its bank's one-beat write
   buffer and written in the first cycle after loading, or in the next one if the
   reader takes that cycle. Since writes and reads both alternate banks, the next
   cycle is always free, and one entry is enough.
3. *Repair engine.* Its reads and writes take the bank cycles that the reader and
   the arrival writes leave free.

The reader stops while the stream is held by an erasure, which gives repair the
bank cycles. When the erasure is resolved the held codewords drain in order.

Resolve point and delivery
--------------------------

The receiver keeps one resolve point R, the first sequence of the peer's stream
that is not yet delivered (data) or consumed (filler and parity). R passes a good
filler slot and a good or closed parity slot at once, and a good data slot as soon
as its delivery starts. The reader delivers the data codeword at R to the MAC
receive output register, which is clocked by group bank 0's regional gate, and
the MAC sees its ten beats on consecutive cycles. Only data is delivered, in
sequence order and each codeword once (a peer's restart aside, see `Restart`_).

R is never more than 51 sequences ahead of the free pointer F (below). At F + 51 it
stands on the slot that F still holds, whose good bit belongs to sequence F, so R
waits there until F has freed the slot and the real F + 51 has arrived. Only a peer
that breaks the admission rule of section `Slots and acknowledge`_ is known to bring
R that far, and without the wait the block would deliver sequence F's content as
F + 51.

A NAK raised while R waits there names X = R, one beyond the window. F stands still
during other waits for a replay, but a wait that finds R on the slot that F holds
lets F move on to its limit, one slot a cycle, as it does outside a wait. F frees
sequence F's slot first, so the replayed X and the codewords behind it fall inside
the window, and the wait ends when X arrives. The register ``wait_lapped`` (on the
free-running clock) records such a wait from its first cycle with R on F's slot
until the wait ends. Take a peer that has brought R to F + 51 = 2859 with F = 2808.
A sequence error there raises a NAK with X = 2859. F moves on from 2808 to the start
of X's set, 2835, the replayed 2859 is taken in the window 2809 to 2859 or later,
and R runs on. Release 1.1 kept F still in this wait, so the receiver waited until
a restart.

The acknowledge that the receiver sends is the earlier of R and g + 1. Every slot
that R passes has arrived good or was rebuilt with the help of a later good
arrival, apart from a parity closed by counting, so normally g is at least R - 1
and the acknowledge is R. They differ in two cases, and the acknowledge then
stays at g + 1 until g reaches R:

* after a NAK, when the replayed X comes back and R runs on over slots that were
  already held, while g follows the replayed copies one by one,
* when the last parities of a set are lost and their groups are closed by counting,
  so that R passes them while g stays before them.

This matters because a sender moves a running replay on to a later acknowledge
(section `Replay`_). With the acknowledge at most g + 1, the first codeword after
such a move is never beyond g + e + 1, so it can't raise a sequence error. The
sender frees a set once the acknowledge has passed its last parity, so a held
acknowledge only frees later. Apart from a restart, which sets it to the peer's
base, the acknowledge never moves backwards. A NAK moves it to X, which is never
before it.

Take D = 3 with 4 and 10 lost, both in group 1. Group 1 is judged at parity 25
with two losses, and the NAK records X = 4, so 26 is dropped during the wait.
When the replayed 4 arrives, R runs over the held slots 5 to 9 and stops at 10,
but g = 4, so the acknowledge is 5. It follows the replayed copies, 6 after 5 and
so on, and reaches 10 with the copy of 9. The copy of 10 then lets R run on to 26,
and the acknowledge is 11, 12 and so on until the copy of 25 arrives.

The receive window starts at the free pointer F. Slots below F are free, and their
good bits are cleared as F moves on. F advances codeword by codeword, one slot a
cycle, up to the smaller of the acknowledge and the start of the set of the next
parity still to be judged, and it stands still while a repair is pending and while
the receiver waits for a replay (apart from the wait above, which found R on F's
slot). A group can therefore always be judged and rebuilt from its own slots. A
group whose parity lies outside F to F + 50 can't be, because
its slots may already be free or hold other codewords. Counting that parity or
receiving it is an overflow and raises a NAK (section `Verdict`_). A slot at or
after the acknowledge stays held, because the sender may still send it again. Its
replayed copy then counts as a good arrival and brings g forward. For example, when
the last parities of a set were lost and closed by counting and the peer then has
nothing more to send, its replay timer brings them again and they count as good.

After a NAK the next parity still to be judged is the first one at or after X, and
the start of its set can lie behind F. F never moves back, and it stays where it is
until that limit is ahead of it again. This keeps the replayed copies of codewords
that R has already passed inside the window, so that they count as good arrivals.

Receive latency
---------------

When nothing is held ahead of it, a data codeword whose beat 0 is on ``pcs_rx_data``
in cycle t has beat 0 on ``mac_rx_data`` in cycle t + 16, and beat k in cycle
t + 16 + k. The CRC compare feeds the read-issue registers directly, so the read of
beat 0 starts in the cycle after the verdict.

=========  ==============================================================
Cycle      Step
=========  ==============================================================
t + 1      beat 0 in the input register
t + 4      beat 0 written (t + 5 if the reader has the bank)
t + 12     CRC value and compare
t + 13     bank 0 access for beat 0
t + 14     read register
t + 15     output register
t + 16     beat 0 on ``mac_rx_data``
=========  ==============================================================

The hold-or-pass select at the output stage is registered and replicated, because
it drives all 512 data bits. Codewords behind an erasure or a gap in the
sequence, and codewords that arrive while the receiver waits for a replay, are not
bound by this figure.

Repair
======

Judging a group
---------------

A group is judged when its parity has arrived, within the bound of section `NAK
bound`_. The trigger is an arrival that makes c (when it is good) or g + e (when
it is not) reach or pass the group's parity sequence P.

Placement is exact when every arrival after g was numbered, which is so when g
lies in P's set with set index 7D to 9D - 2 (21 to 25 at D = 3). A good arrival
also places its gap exactly. Otherwise a run of arrivals that were not good began
before the control-free span, one of them may have been a control codeword, and the
group is ambiguous.

An exact group counts its nine members (eight data or filler and the parity) whose
slot is not good:

=================================================  ==================================
Members not good                                   Outcome
=================================================  ==================================
none, or only the parity                           group closed, parity slot consumed
one data or filler member, repair enabled          that member is repaired
two or more, an ambiguous group, or one member     NAK
with repair disabled
=================================================  ==================================

Judging a group that is already closed or under repair does nothing, and so does
judging a parity that R has already passed. A group judged again after a NAK counts
its members behind R as present, since they were delivered or consumed.

Repair engine
-------------

The repair engine rebuilds one erased member m of a group from the other eight
(seven data or filler and the parity). It has two 512-bit accumulators, one for
even beats read from bank 0 and one for odd beats read from bank 1. For each beat
pair it reads that beat from the eight survivors, then writes the two rebuilt beats
into m's slot, 80 reads and 10 writes in all. Its own CRC unit checks the rebuilt
codeword against the data tag and the filler tag of m's position. A data match
marks the slot good as data, a filler match marks it good as filler, and no match
is a failed rebuild, which raises a NAK.

A repair takes 79 cycles when nothing else uses the banks and up to 93 at the line
rate, counted from the last beat on ``pcs_rx`` of the parity that judged the group
to the start of the rebuilt codeword's read (its beat 0 is on ``mac_rx`` 3 cycles
later). While the reader drains the codewords held behind an earlier rebuild, it
takes the bank cycles first and a repair takes longer. At D = 2 with losses in
consecutive sets, rebuilds took 168 and 185 cycles after their parity. One repair
runs at a time. Judged groups with one erasure wait in group order in a queue of D
entries. A group judged with one erasure while the queue is full is NAKed, so no
more than D rebuilds are ever pending. A NAK abandons all repairs. The running
rebuild stops in the NAK's cycle with all of its state cleared, so none of its
reads, writes or CRC beats follow. A write granted in that same cycle still goes
into m's slot, which is not good and is written again by the replayed copy.

NAK and waiting for the replay
------------------------------

A NAK is raised by a sequence error, an overflow, a group with two or more losses,
an ambiguous group, a failed rebuild, or re-enabling receive after numbered
arrivals were dropped. The receiver then:

* increments nak_count and requests a control codeword,
* records X = R and sets g = X - 1 and e = 0,
* abandons every repair,
* waits for the replay.

While it waits, every arrival is dropped (not written and not counted in e) except a
good numbered codeword with sequence X that arrives while receive is enabled and the
link is up. That codeword ends the wait with g = X and e = 0, and slot X is written
unless it is already good. A good copy of X ends the wait also when it is not
written, because X may be good and not yet read when the NAK is raised. Slots that
were good before the NAK stay good and their replayed copies are not written. The
groups are judged again as the replay brings their parity codewords.

No second NAK is raised while the receiver waits. If the replayed X is itself lost,
the receiver keeps waiting and the sender's replay timer brings X again. A damaged
copy of X that passed the claim check holds the claim a until its verdict, so the
next copy of X is refused unless at least three idle cycles follow the damaged one.
The sender's replay timer then brings X again. After the wait has ended, any new
failure raises a new NAK.

The acknowledge while the receiver waits is X, because g = X - 1. Once X has come
back, R runs on over the held slots after X, but the acknowledge stays at g + 1 and
follows the replayed copies until g reaches R (section `Resolve point and
delivery`_). A sender that moves its replay on to a later acknowledge therefore
never skips a codeword that the receiver still counts, and a loss costs one NAK
and one replay.

Receive disabled
----------------

While receive is disabled, numbered arrivals are dropped and control codewords are
still decoded. When receive is enabled again after a numbered arrival was dropped,
the receiver raises a NAK and waits for X = R.

Retry and control
=================

Control codeword requests
-------------------------

The retry controller asks the framer for a control codeword in the following
cases. The framer sends it at the next boundary that admits one, and requests that
meet merge into one codeword.

1. The acknowledge passes a set's last parity, that is it reaches or passes a set
   start (once per set). Its jumps at a NAK and at a restart don't count here,
   because rules 2 and 3 already ask for a control codeword then. With nothing
   held ahead and ``pcs_tx`` idle and ready, the control codeword starts on
   ``pcs_tx`` 17 cycles after the last beat of the set's last parity on
   ``pcs_rx``.
2. nak_count changes.
3. restart_req or restart_ack changes, the epoch flips in step 2 of section
   `Restart`_, the peer_epoch changes while this block is peer-restarting, or a
   control codeword with restart_ack = 1 arrives while this block is not
   restarting.
4. 256 cycles have passed since the last control codeword was sent, and at least
   one of these holds: this block's transmit has unacknowledged data, the receiver
   waits for a replay, the restart handshake is incomplete, or the acknowledge has
   changed since the last control codeword.
5. A replayed codeword below R was dropped, at most once per 256 cycles.

Rule 5 covers a lost final acknowledge. Suppose the stream runs one way and the last
control codeword carrying the final acknowledge is lost. Nothing then makes the
receiver repeat it, until the sender's replay timer resends the unacknowledged
codewords. The receiver drops them as duplicates below R and answers with a control
codeword.

The fields of a control codeword are the acknowledge (X while waiting, so that the
sender restarts where the receiver waits), the current nak_count, restart_req,
restart_ack and base.

A held acknowledge can't stall the peer's sender for good. Usually the codewords
that the sender sent last bring g up to R as they arrive. If they don't, the
sender's replay timer runs while it waits and resends everything from its
acknowledge point. Those copies are held slots inside the window, so they count as
good arrivals. Either way the acknowledge moves on once g reaches R, and rule 1
reports it as soon as it passes a set start.

Rule 1 instead of a request for every move of the acknowledge keeps the overhead
small. With a request per move, 22 of the 27 boundaries of a set would carry a
control codeword, data would be 24 of 49 codewords, and the payload would fall from
about 357 to about 197 Gb/s. With rules 1 and 4 the line carries at most about two
control codewords per set, so data is at least 24 of 29 codewords, about 333 Gb/s.

NAK count
---------

The NAK state is a 4-bit count rather than a flag. The sender replays once for
every new count it sees, so a lost control codeword can't hide a second NAK behind
the first. After any restart, the sender takes the first count it sees as the
reference and does not replay for it.

NAK bound
---------

The NAK reaches the retry controller at most six cycles after the last beat of the
parity codeword, or other arrival, that decided it. The design takes 5 cycles, and
a decoded control codeword reaches the retry controller just as fast. Seen at the
ports, the control codeword that carries it starts on ``pcs_tx`` at most 16 cycles
after that last beat was on ``pcs_rx``. The port form holds when the PCS transmit
port is idle and ready and the next boundary admits a control codeword. Inside the
control-free span of the transmit stream the codeword waits for the set's last
parity, and MAC silence inside the span delays that parity by up to FILLER_TIMEOUT
cycles.

The worst case is an erased parity. At D = 3, four erasures at set indices 23 to
26 (group 2's last data codeword and all three parity codewords) are placed by
counting alone, because no control codeword can stand among them. Group 2 then has
two members not good and is NAKed at most six cycles after the last beat of
index 26.

Restart
-------

Each block announces a clk_port reset to its peer in its control codewords. After
its own reset a block is *restarting*. It sets restart_req, sends and accepts no
numbered codewords, and sends control codewords with base set to its first
sequence, FIRST_SET times the set length. The handshake runs as follows.

1. The peer, not reset itself, receives restart_req = 1. It sets its receive state
   from the announcement (R = the announced base, g = R - 1, every slot cleared,
   repairs abandoned, no wait), keeps the announcement's epoch as its peer_epoch
   and becomes *peer-restarting*. It answers with restart_ack = 1, stops sending
   numbered codewords (a running replay included) and frees nothing. Its own base
   is the start of its oldest set still held. A peer that is already
   peer-restarting takes every further announcement in the same way.
2. The restarting block receives restart_ack = 1 with a peer_epoch equal to its own
   epoch, outside the quiet time, while its epoch is confirmed (see the epoch rules
   below). It sets R to the peer's base and g = R - 1, clears restart_req and is no
   longer restarting. An answer with the other peer_epoch, or one in the quiet
   time, is ignored. An answer with its own epoch while that epoch is unconfirmed
   is not taken either: the block flips its epoch, marks it confirmed and asks for
   a control codeword, which announces the new epoch at once. The block keeps
   repeating its announcement at the repeat interval, and a peer that is already
   peer-restarting answers the repeat at its own next repeat (rule 4 of section
   `Control codeword requests`_), so a lost announcement costs at most two repeat
   intervals.
3. The peer receives restart_req = 0 while peer-restarting. It clears that state,
   sets its acknowledge point to its base and replays every codeword it holds from
   there. It does not take the ack field of that control codeword. A later timer
   replay then also starts at the base.

The replay of step 3 starts at once, even when the last numbered codeword sent lies
in the control-free span. The set that was open is not closed first, because the
restarted block waits at the base and would take its fillers and parities as a
sequence error. As for any replay start, the set index before the base (9D - 1)
then places control codewords.

The link is up in a block when it is neither restarting nor peer-restarting. Until
then no data is delivered and no slot is freed. The nak_count of any control
codeword with restart_req or restart_ack set becomes the sender's reference without
a replay. A block takes no acknowledge while it is restarting, nor from any control codeword
with restart_req = 1, because the peer's R has not yet been set from a base.

The restart epoch ties an answer to an announcement. It is the one piece of the
restart state that the port reset keeps, together with a flag that says whether
it is *confirmed*. The rule is that an answer taken in step 2 was sent by the peer
after it took an announcement that the block sent since its latest reset. The
epoch and the flag change as follows:

* A port reset that starts after the block has left restarting flips the epoch
  and marks it confirmed. The peer took an announcement of the old epoch and has
  seen none of the new one.
* A port reset that starts while the block is restarting, after an announcement
  has started on ``pcs_tx`` since the reset before, keeps the epoch and marks it
  unconfirmed, because the peer may still answer an announcement of this epoch
  sent before the reset. A reset before any announcement changes neither.
* A reset of both domains clears the epoch to 0, marks it unconfirmed and starts
  the quiet time. The clear happens only while the register block is in its hclk
  reset and the port is in reset with it, so it also happens at power-up. An hclk
  reset alone changes neither.
* While the block is restarting with an unconfirmed epoch, an answer outside the
  quiet time that returns the epoch flips it and marks it confirmed, as in step 2.

The line keeps the order of codewords. Announcements of one epoch value therefore
follow each other on the line, and the value changes only when the block knows
that the peer has taken an announcement of the current value: at a reset after a
completed handshake, and at the flip of step 2. Every announcement of the other
value went before, so the peer can neither take one again nor send an answer to
one after the answer that showed the current value. After a flip the new value
has been announced only since the latest reset, so an answer that returns it
answers one of those announcements. This holds for any number of resets within
one handshake and for any losses.

After a reset of both domains the block has no record of what it sent before, and
an answer to an announcement from before the reset, or one that the peer sends
for such an announcement still on the line, carries the same fields as a new
one. No rule can tell them apart without a bound on the line's delay. The quiet
time gives that bound: for 4,095 cycles (about 3.6 us) after the clear ends no
answer counts, so everything sent before the reset has arrived or been lost, and
so has every answer to it. That is more than twenty times the loop of section
`Line round trip`_. After the quiet time the peer's answers tell of its present
state, and the confirmation covers a peer that still answers an announcement of
epoch 0 from before the reset. The restart after a reset of both domains
therefore takes the quiet time and two answers, and the restart after power-up
as well.

The control codeword with restart_req = 0 that ends step 2 can be lost. Rule 3 of
section `Control codeword requests`_ then makes the block send another for as long
as the peer still sends restart_ack = 1.

A restart of the receive state (steps 1 and 2) takes effect 3 cycles after the
control codeword that brings it has been decoded. Data codewords of the old stream
whose beat 0 is on ``mac_rx`` up to 11 cycles after that control codeword's last
beat on ``pcs_rx`` can still be delivered. Control codewords are still
decoded across it, but a numbered codeword whose beat 0 follows that control
codeword by fewer than 4 idle cycles is dropped. Its loss shows as a gap and is
recovered by the NAK that the gap raises.

The peer replays from its oldest held set start, not from its oldest
unacknowledged sequence, so that the reset block receives whole groups. Nothing
that was unacknowledged is lost, but the reset block may deliver again what it
delivered before its reset, from the set start of the peer's base onward. When
acknowledges were lost, that is up to 51 + D sequences.

When both blocks are reset together, each is restarting and receives
restart_req = 1. Each sets its receive state from the other's base and sets restart_ack. Each then
sees restart_ack = 1 and stops restarting, and then sees restart_req = 0 and clears
peer-restarting.

Sizing
======

Line rate
---------

One beat per cycle at 1.125 GHz is 576 Gb/s each way. The line carries about 402
Gb/s of codeword message, so at the line rate arrivals come at about 0.70 beats per
cycle, a codeword every 14.3 cycles. The block itself sustains one beat per cycle
in each direction, and the testbench measures that (section `Verification
figures`_).

Slot occupancy
--------------

For a single burst, the group buffer's worst case is a burst of D losses at the
start of a set, since nothing in the set can be delivered until the first repair
ends, and no slot is freed while a repair is pending. We work it at D = 3 and the
line rate, with losses at set indices 0, 1 and 2.

* The first parity (index 24) has fully arrived after about 24 x 14.3 + 10 = 353
  cycles, when about 25 codewords are held, and group 0 is judged within the NAK
  bound.
* The three repairs run one after the other and take about 280 cycles together, so
  about 19 more codewords arrive before the first slot can be freed.

That makes about 44 slots. The receive unit regression measured a peak of 45 of the
51 slots for this burst at 0.70 beats per cycle, and a peak of 30 for a burst of 2
at a set start at D = 2.

A burst of up to D losses is rebuilt without a NAK when the next two sets are clean.
Losses in consecutive sets can fill the repair queue or the window and fall back to
a NAK. They hold F back while the acknowledge moves on, so a peer that keeps the
admission rule then sends beyond F + 50, which is an overflow. At D = 2 and 0.70
beats per cycle, one lost member in every group of every set gave 7 or 8 NAKs in 60
sets, with IRQ_STATUS reading 0x21 (nak_sent and overflow). At D = 3 it gave none.

Interleave depth 4
------------------

At D = 4 a set is 36 codewords, the first parity comes at index 32, and four
repairs take about 370 cycles, during which about 26 codewords arrive. The buffer
would have to hold about 59 codewords against 51 slots, so a burst of four would
fall back to a NAK.

The sender gives a second reason. Its slots must hold a whole set and the data
positions of the next one (SLOTS >= SET_LEN + 8D), or a sender that still holds
its previous set stops inside the control-free span of the open set, where it can
neither finish the set nor start a replay. At D = 3 this holds exactly
(27 + 24 = 51), at D = 2 with room (18 + 16 = 34), and at D = 4 it fails
(36 + 32 = 68).

The requirements ask that a burst of D is rebuilt, so the block is built at D = 2
or 3 only. At a sustained one beat per cycle, which the line never delivers, even a
burst of 3 may end in a NAK.

Line round trip
---------------

The sender's slots bound the line round trip at which it still runs at one beat per
cycle. At D = 3 at most 48 codewords are outstanding (section `Slots and
acknowledge`_), which take 480 cycles to send. A set with one control codeword
takes 280 cycles, so the set's last parity leaves the block 280 cycles after its
first codeword. Its slots are freed only when the acknowledge comes back. The two
blocks need about 55 cycles of that loop themselves, about 15 at the far end to
resolve the last parity, about 25 to get a control codeword onto its line, and
about 15 here to decode it. That leaves 480 - 280 - 55 = 145 cycles (about 129 ns)
for the line outside the two blocks, both directions together, from ``pcs_tx`` to
the far ``pcs_rx`` and back. At D = 3 a longer round trip makes the sender stall
for slots. The line model of the testbench must stay well below this figure.

Verification figures
--------------------

Throughput is measured at the PCS ports. The transmit figure is 576 Gb/s times the
beats on ``pcs_tx`` divided by the cycles counted. The receive figure is 576 Gb/s
times the beats taken on ``pcs_rx`` whose codewords were resolved in order, divided
by the cycles counted. Both must reach one beat per cycle when the MAC offers a
beat every cycle and the PCS is always ready.

Clocks, resets and modes
========================

Clocks
------

========  ===================  =========  ===========================================
Clock     Source               Period     Domain
========  ===================  =========  ===========================================
clk_port  port PLL, south pin  0.8889 ns  all units except the register block
hclk      fabric, south pin    2.0 ns     register block, asynchronous to clk_port
scan_clk  tester, south pin    10 ns      scan shift only
========  ===================  =========  ===========================================

The block has two modes, ``func`` and ``shift``. In ``shift``, ``scan_mode`` = 1
switches the two root clock muxes (``llr_clock_mux``) of clk_port and hclk to
scan_clk, and ``scan_en`` = 1 opens every regional gate through its test enable.
The functional constraints define only clk_port and hclk, the shift constraints
only scan_clk. The functional clocks are never timed against each other. Every
crossing is a two-flop synchronizer (``llr_sync``) or a request and acknowledge
handshake, constrained with a maximum delay of one clk_port period that ignores
clock latency, with its hold check cut.

Resets
------

``port_rst_n`` asserts the clk_port reset at once, and ``llr_reset_sync`` releases it
after two clk_port edges that sample the pin high. ``ahb_hresetn`` is released
synchronously to hclk by the fabric, as AHB requires, so the register block uses it
directly as a synchronous reset and takes a transfer in the first cycle after it.
Apart from the two flops of the reset synchronizer, every flop has a synchronous
reset or none, because the ASAP7 scan flops have no reset pin. Every regional gate
is held open while the clk_port reset is asserted, and its enable register resets
to 1, so the gated flops see the reset even when the ports are idle.

*clk_port reset alone.* The datapath is cleared, unacknowledged data is dropped,
and the counters return to zero. The MAC transmit port stays not ready and no
codeword goes out or is delivered. The register block keeps its settings and still
answers, and reads of clk_port state return the last copies with the port-reset
status bit set. When the reset ends the block restarts (section `Restart`_) and the
peer replays what it still holds.

*hclk reset alone.* Every register returns to its reset value, so the three
enables fall and the interrupt is masked. The clk_port logic keeps its state, and
the counters as software reads them start again from zero. Transmit stops taking MAC codewords at the next boundary, and an open
set is closed with fillers and its parity. The receiver drops numbered arrivals
until receive is enabled again, and then sends a NAK if it dropped any.

*Both resets.* With ``port_rst_n`` low through an hclk edge of the hclk reset and
three clk_port edges after it, the block does what each reset does alone, and it
also clears the restart epoch and starts the quiet time (section `Restart`_), as
at power-up.

The outcome of every access that meets a reset is given in "Balonne-LLR
interface".

Clock gating and scan
---------------------

clk_port reaches the flops through seven regional gates (``llr_clock_gate``, an ICG
with its test enable on ``scan_en``), one per region: framer, replay bank 0, replay
bank 1, checker, group bank 0, group bank 1, and repair with retry. Each enable
comes from a register in its unit, clocked by the ungated clock and reset to 1,
ORed with the reset. The checker's enable is always 1, because the receive port
has no backpressure and control codewords are decoded even with receive disabled.
The PCS transmit output register belongs to replay bank 1's
region and the MAC receive output register to group bank 0's, because each sits
beside that bank and far from the unit that feeds it. Only the gate enable flops,
the synchronizers, the reset logic and ``wait_lapped`` stay ungated, which puts
about 99% of the clk_port flops behind a gate against the 85% required.
``wait_lapped`` must be clear when the next wait begins, whether or not group bank
0's gate was open when the last one ended.

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) of at most 800 flops.
They are stitched by placement after global placement, and the RTL ties
``scan_out`` low until then. A chain stays inside one regional gate's flops as
long as it can, and takes a lockup latch where it passes to another tree. Each
clock domain gets chains of its own where they fit within the limit. With the
12,068 clk_port flops and 500 hclk flops of the final RTL they don't, since
clk_port alone would need all 16 chains, so the two domains share the chains,
walked one after the other. Chain 15 then passes from the replay bank 0 tree to
the hclk tree through a lockup latch. Both roots pass scan_clk in shift, so that
step is timed like any other step between trees.

The spare flops (section `Spare cells`_) join chains of their own trees, so the
chains hold 724 to 800 flops.

Floorplan
=========

Size and outline
----------------

The first synthesis of the full RTL gave 57,395 to 58,801 cells at D = 3 over that
day's RTL versions, with 12,648 registers, 8,182 um2 of standard cells and
22,344 um2 of macros. At D = 2 it gave 57,632 cells. The depth can't bring the
block near the first estimate of 47,000 cells, so the depth stays at 3 and the
planned size is corrected to about 59,000 cells. D = 4 is excluded for function
(section `Interleave depth 4`_), not for size.

The outline is a rectangle at 1.3:1 with its long side west to east, sized once,
at RTL freeze, for a starting utilization of 53%. The freeze synthesis gave
8,612 um2 of cells, and the eight macros take 22,344 um2, so the core must hold
30,956 / 0.53 = 58,408 um2. With a margin m of 2.16 um between die and core (eight
rows, 40 sites), a die at 1.3:1 needs a core width of 1.3 h + 0.6 m for a core height
h, and 1.3 h\ :sup:`2` + 0.6 m h = 58,408 gives h = 211.47 um and a width of
276.20 um. Rounded to whole rows of 0.27 um and sites of 0.054 um, the core is 783
rows by 5,115 sites, 276.21 by 211.41 um, and the die is 280.530 by 215.730 um
(60,518.7 um2).

The floorplan takes these figures as they stand. Later RTL changes move the cell
area a little and with it the starting utilization inside the fixed outline, which
the floorplan stage reports. Every macro has a halo of 2 um. Signals are routed on
M2 to M7.

Placement of the units
----------------------

Transmit owns the north half of the core and receive the south half, so each
512-bit bus crosses the die once in its own band. The four replay macros stand in a
row against the north edge and the four group buffer macros in a row against the
south edge, each macro (33.25 by 84 um) with its long side north to south. In each row the two
macros of a bank face each other, MY on the west and R0 on the east, across a pin
channel of about 22 um that holds the bank's address, XOR and write buffer logic. The two
banks stand about 20 um apart, so a row is 4 x 33.25 + 2 x 22 + 20 = 197 um long,
and about 79 um of the core's width remains for the units at the row ends. Each row
leaves a strip of about 21 um in its half of the core, and the two strips together
form the middle band.

The framer takes the north-west corner and the PCS transmit output the north-east.
The checker takes the south-east corner and the receive delivery stage the
south-west. Repair and retry sit in the middle band, and the register block sits on
the south edge west of the clock pins, near the AHB pins.

Routing over the macros
-----------------------

The macros block M1 to M4, so the buses cross the rows on M6, which runs west to
east with a pitch of 64 nm. A macro is 84 um tall, which gives 1,312 M6 tracks
over it. The read data of both banks merge in bank 1's channel, so no macro carries
more than 512 read data wires. The new-data bus (533 wires with the tag and the
start bit) uses M6 over the row and M4 and M6 in the strip below it. Even if all of
it went over the row, a macro would carry 1,045 wires, 80% of its tracks. The
receive row is the mirror image.

Pins
----

Pins sit on the west, east and south edges. Each interface keeps its bits in
ascending order along its edge. Data bit i of the transmit buses and of the receive
buses sits at the same height on the west and east edges, so each bus runs
straight across. The west and east pins are on M4 and the south pins on M5. The
densest half-edge carries 535 pins over about 105 um of core height, one pin per
0.2 um, which M4 (48 nm pitch) takes with room to spare. The south edge carries
126 pins.

Clock trunk and power
=====================

Clock trunk
-----------

clk_port enters at the middle of the south edge and runs on a trunk of placed
buffers with matched branches to the seven regional gates. Each gate sits at its
region's centroid, and the tree builder builds only the nets below the gates. The
targets are:

* insertion delay of 270 to 350 ps at every sink, macro clock pins included, aimed
  at 310 ps to match the MAC and PCS trees, which the cross-block paths assume,
* skew of at most 80 ps,
* at most 25 ps of trunk latency spread across the gates' clock inputs.

The trunk is about 180 ps long, so about 130 ps remain below each gate. Regions are
kept compact so that the leaves of one gate stay within the skew target. The gate
enables are registered. An enable launched from a late leaf must reach a gate that
sits early on the trunk within the same period. After derates, the enable flop's
clock-to-output and the gate's setup, about 500 ps remain for that path.

Hold at the macros
------------------

Every macro input needs 50 ps of hold at every corner, about five buffers an input.
The eight macros have 2,128 inputs besides their clocks, so hold fixing may add up
to about 10,000 buffers, about 600 um2, which the pin channels and the core absorb
at about one point of utilization. Placing the macros' clock pins early within the
insertion window reduces that number.

Power
-----

The grid has M1 and M2 rails, sparse M5 straps down to the rails, and the main mesh
on M8 and M9, which carry no signals. Each macro's M4 rails are strapped with M5. The
block's supply pins are its M9 straps. Static IR drop is held to 3% per rail,
counting 5 mW per macro.

Timing risks
------------

The paths that we expect to set the pace are:

* the 512-bit CRC, split into the data term and the state update,
* the hold-or-pass select at the receive output stage,
* the one-cycle prefix loop in each replay bank's channel,
* the six-cycle path from a parity's last beat to the retry controller,
* the macro read, 218 ps in the typical-only view and 240 ps with the 10% derate
  that we apply to it (an estimate until a characterized model exists),
* the regional gate enables.

Spare cells
===========

The block carries spare cells in its base layers, so that a fault found late can
be fixed by a change in metal alone. A stage of their own places them in 29
clusters on the flow's routed layout, and every spare instance is named
``spare_NN_KIND_I``, where NN is the cluster. The plan below is kept in one place
for the stage that places the spares and for the check that measures them.

Count and mix
-------------

Each cluster holds 23 gates and two flops:

==================  =====  ===============================================
Kind                Count  Why
==================  =====  ===============================================
SDFHx1              2      flops, clocked and on scan chains (below)
INVx1, INVx2        1, 1   the most common logic cells
BUFx2, BUFx4        2, 1   slew and hold repair of a rerouted net
NAND2x1, NOR2x1     1, 1   any function, given enough of them
AND2x2, OR2x2       1, 1   common in the netlist
XOR2x1, XNOR2x1     1, 1   CRC and compare logic
AO22x1              2      multiplexers, as in release 1.2's change
AO21x1, AO32x1      1, 1   AO32 is the netlist's most common gate
AOI211x1, NOR3x1    1, 1   used by release 1.2's change
AOI21x1, AOI22x1    1, 1   inverting forms of the above
NAND3x1, OAI21x1    1, 1   three-input terms
OA21x2, AO222x2     1, 1   an enable or a three-way select
==================  =====  ===============================================

The mix follows the gates that this design's ECOs have needed and the netlist's
own logic. Release 1.2's change took an AO22, an AOI211, a NOR3 and a flop, and its
repair added two BUFx2 on the flop's long output. Besides inverters, buffers and
scan flops, the netlist's most common gates are AO32 (8,049), XOR2 (6,634), XNOR2
(5,242), OR2 (2,090), AND2 (1,753) and AO22 (1,192). The clusters hold 667 gates
and 58 flops, which is 1.0% of the 73,409 logic cells of the routed layout, and
116 tie cells. All are LVT, in the sizes that synthesis uses, since the kit's xp cells
are barred.

Places
------

The clusters form a grid that follows the floorplan. Its columns lie at the
middle of the two side columns and of the three channels between the macro
columns, measured between the macros' halos. Its rows lie at a quarter and three
quarters of the height of each macro band, and in the middle of the band between
them, where further points lie halfway between the columns. That gives
4 x 5 + 9 = 29 points, each at least 9 um from any halo. The stage finds the
columns and bands from the macros' places.

The gates of a cluster start at its point, and the detailed placer puts them in
the nearest free sites while every other cell is locked. Rows exist only outside
the halos, and the macros' pins lie on M4 at their channel edges, so no spare
covers a pin or its access.

A spare is worth something only if it is close to the logic that a fix will
change. Release 1.2's gates took their inputs from drivers up to 31 um away (66 um
for a copy of the reset), and its flop drove its gates over 117 um through two
buffers. Each gate kind must therefore be within 45 um (Manhattan) of every logic
cell, and a spare flop within 60 um.

Flops
-----

Each spare flop is clocked now, as a new sink of a clock leaf. Release 1.2 showed
that a flop 124 um from its leaf driver left the insertion window (356.9 ps
against 350 ps), and a metal-only change can't move a flop. A flop that already
has its clock is inside the window and the skew when it is placed, and sign-off
measures it there. Its leaf is one of the two nearest leaves of different trees
within 25 um of the cluster's point (the nearest ones otherwise), and it sits
within 10 um of that leaf's driver, so its arrival is that of the leaf's other
sinks. The 58 flops hang on all nine trees: 55 on the regional gates, two on the
ungated clk_port root and one on hclk. A flop on a regional tree suits a fix in
that region, and a root tree's flop suits one that must see every clock, as
``wait_lapped`` does.

Each spare flop is also stitched into a scan chain of its own tree, at the link
that adds the least wire, and it takes the enable of the flop after it. A spare
flop that a fix uses is then already tested and on a chain, and the change needs
only its D and QN. Its D is tied low, so QN is constant in functional mode.

Ties
----

Inputs are tied low through TIELOx1 cells shared within a cluster: one for the
flops' D pins and one for every 24 gate inputs, which is four ties a cluster for
the 62 gate inputs. The outputs of spare gates stay open. With their inputs low,
the inverting kinds (INV, NAND, NOR, AOI and OAI) drive 1 and the others 0, but no
spare reaches a port, and sign-off's structure check judges constant outputs at
the ports, so the structure table lists none. Spare gates and ties carry
dont_touch in the database so that repair leaves them. A change that uses one
clears it for that cell.

Figures that must hold
----------------------

The spares must keep every figure of the flow's layout: setup at SS and hold at FF
met, the clk_port insertion within 270 to 350 ps at SS, skew within 80 ps and
trunk spread within 25 ps, at least 85% of the clk_port flops gated (spare flops
on a regional tree count as gated), static drop within 3% a rail, at most 32% of
the cells in SLVT, and a synthesis netlist under the lock's ceiling of 94,000
cells (the spares are not in it, and the routed layout holds about 73,000).

What the protocol models leave out
==================================

The retry and repair rules above are model-checked before the RTL of the retry
controller and the repair engine is written, and each counterexample becomes a
testbench case. Every finding of the models, and every decision taken while
writing them, is one of the rules above. The models, their sizes and what they
leave out are described in the document "Protocol models".
