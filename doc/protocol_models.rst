Protocol models
===============

The retry protocol of Balonne-LLR is model-checked with two small Murphi models,
written before the RTL of the retry controller and the repair engine. The message
model follows codewords and control codewords between two ports over a lossy line.
The pipeline model follows the receive side of one port cycle by cycle. Both check
ownership of buffer slots, the data delivered, delivery order and freedom from
deadlock. ``make model`` runs them outside CI: it installs rumur from the
distribution if it is missing, generates C from each model for four verifier
threads (``MODEL_THREADS``), compiles it with ``-O2 -mcx16`` and fails when a
model reports an error or does not finish in time (five minutes, or the longer
limit that ``model.mk`` gives a large run). The sources are in ``model/murphi``.

Size
----

The models run at the smallest size at which requests still collide.

=========================== ============ ============================
quantity                    design       models
=========================== ============ ============================
interleave depth D          3            2
data positions per group    8            2
set length                  27           6 (4 data, 2 parities)
slots in each buffer        51           10
sequence modulus            7344         30
beats per codeword          10           2 (pipeline model)
NAK count                   4 bits       1 bit (message model)
=========================== ============ ============================

Ten slots is the smallest count that holds a whole set plus the data positions of
the next one (6 + 4). The design meets the same relation exactly, because
51 = 27 + 24 at D = 3 (and 51 > 18 + 16 at D = 2). With fewer slots a sender that
still holds its previous set stops inside the parity span of the open set, where
it can neither finish the set nor start a replay (see finding 2). At D = 4 the
relation fails (36 + 32 > 51), which is one more reason that depth is not
supported. As in the framer, a sender admits the codeword at set index 2 (7D in
the design) only when the set's last parity fits in its slots as well, that is
(s - B) mod 30 < 7 (46 in the design). It therefore holds at most 8 codewords
(48 in the design), and the last two slots stay free for the receiver's free
pointer to lag behind (see finding 17). The modulus 30 is the least common multiple of 6 and 10, and it is
more than twice the widest window of 12 sequences (10 held slots and 2 parities),
so "after" stays unambiguous. Every run crosses the wrap several times.

With two data positions per group, the parity span runs from set index 2 (the
first of the last D data codewords) to the last parity at index 5, and no control
codeword is sent after a numbered codeword with set index 2, 3 or 4.

Message model
-------------

Port A sends data codewords, parities and control codewords to port B. Port B has
no data of its own and sends control codewords only, which still exercises the
one-way case of the dropped-below-R request. Each direction is a FIFO line of one
codeword. The line may erase any codeword, and it may damage the sequence field
of a parity so that the tag names the parity of the same group in another set.
An erased codeword still arrives as a non-good arrival, so it counts towards the
checker's erasure count. A damaged parity passes the tag check, because a parity
has no CRC, and goes through the claim check under the sequence it names. A
damaged tag on a data or filler codeword fails its CRC, so to the message model
it is an erasure like any other.

Port A holds its data codewords in the replay buffer, builds parities from it,
frees a set when B's acknowledge passes the set's last parity, replays from the
acknowledge point on a new NAK count or on its replay timer, and follows the
control placement rule. An acknowledge after the replay point moves a running
replay to it. Port B places erasures by counting, judges each parity once and in
turn, rebuilds a group with one erased data codeword from the other members (a
rebuild succeeds only if every survivor slot holds the right codeword, so a
parity written from a damaged tag makes it fail), raises NAKs, waits for X after
a NAK and resolves R in order. A good copy of a held codeword is not written
again but counts as a good arrival (g = c, e = 0). The free pointer F follows R
up to the start of the set of the next parity to judge, and stands still while a
repair is pending or B waits, unless the wait has found R on the slot that F
holds (see `A wait on the slot that F holds`_). X is claimed only inside the
window, as any other arrival. B acknowledges the earlier of R and g + 1, and X
while it waits. Nothing is counted while B's link is down. Either port may take a
clk_port reset with the restart handshake. Timers are nondeterministic: the
256-cycle repeat and the dropped-below-R request let a port send a control
codeword whenever their condition holds, and the replay timer may fire whenever
data is unacknowledged and both lines are empty. That last restriction holds
because REPLAY_TIMEOUT is several round trips long.

The payload of a codeword is its sequence number plus a tag that counts A's
resets, so a codeword from before a reset can't pass as a new one. A parity
carries the kinds of its group's members, so a rebuilt codeword gets its kind
(data or filler) from the parity, as the two-tag CRC check gives it in the
design.

Every run checks these properties:

- ownership: A never writes a slot it still holds and never reads (for a replay
  or a parity) a slot that does not hold the expected codeword, a good slot of B
  always holds the sequence claimed for it, a rebuild never writes a good slot,
  and R waits at F + SLOTS, whose slot F still holds, and gets there only with a
  peer that breaks the admission rule;
- data: the slot that R passes holds that sequence, of the epoch and kind that A
  sent;
- order: R passes sequences one by one, every parity is judged before g or
  g + e passes it, a new epoch of A starts at its first sequence, and after B's
  own restart the duplicates stay within what A held (at most the held slots plus
  D parities);
- NAK: every NAK follows a loss, a damaged parity or a reset that no earlier NAK
  has followed, so one loss event causes at most one NAK before its replay
  arrives;
- an acknowledge of a sequence that A never sent is an unexpected message;
- windows: A runs at most SLOTS + D ahead of its base, and R never passes what A
  has sent;
- restart: once both ports are up, A holds the base of B's latest announcement
  (section `The restart epoch`_);
- deadlock: rumur's stuck check, and the liveness property that from every
  reachable state a state can be reached where both ports are up and everything
  A sent is acknowledged. Because the line erases only a bounded number of
  codewords in a run, this is the usual fair-line argument made finite.

The model runs in eighteen sizes from the one source, and in one more with a faulty
peer (section `A wait on the slot that F holds`_). ``model.mk`` changes the
constants for each.

============================ ==================================================
run                          constants
============================ ==================================================
messages_loss                two losses, no fillers, no reset
messages_restart             two losses, one reset of A
messages_peer                two losses, one reset of B
messages_filler              one loss, the MAC may stop inside a set (fillers)
messages_twice               one loss, two resets of A, each with first set 0
                             or 1
messages_peer_twice          one loss, two resets of B, each with first set 0
                             or 1
messages_twice_distinct      messages_twice, with the other first set at the
                             second reset
messages_peer_twice_distinct messages_peer_twice, with the other first set at
                             the second reset
messages_thrice              no loss, three resets of A, each with first set 0
                             or 1, the third with both lines empty
messages_peer_thrice         messages_thrice with the resets on B
other restart runs           section `The restart epoch`_
============================ ==================================================

A loss is an erased codeword in either direction or a damaged parity. The filler
run keeps one loss, because with two it takes about three and a half minutes on
four threads, too close to the limit.

The message model leaves out the timing inside the ports (R and F move as soon as
they may), the time that a codeword spends on the line, receive and transmit
disable, resets of both ports in one run, more than three resets of one port,
two or three resets of one port with more than one loss, an hclk reset alone,
more than two losses in a run, a reset
combined with fillers, B's own data (only its base and epochs are kept), damage to
any tag field other than a parity's sequence, and the contents of data
slots (a claim that the design accepts and whose CRC then fails writes a slot that
is not good, which the model does not show).

Pipeline model
--------------

The pipeline model is the receive side of one port with two beats to a codeword.
The far end sends codewords in sequence order, with control codewords where the
placement rule allows them, and new data only within SLOTS of the start of the set
of the receiver's acknowledge, with the same admission rule at set index 2 as the
message model. It starts a replay from the acknowledge (X while waiting, otherwise
the earlier of R and g + 1) at any boundary outside the parity span. That covers
the replay after a NAK, the timer replay and the move of a running replay to a
later acknowledge. Each clock moves every stage at once:

- the input register, the claim check on beat 0 (consistent tag, after the
  pending claim a or g, within g + e + 1 counting pending verdicts, inside
  [F, F + SLOTS - 1], slot not waiting for a rebuild, only X while waiting and
  then the codewords behind a claimed X), which also records whether the claim
  was beyond g + e + 1 and whether its slot was already good (a copy of a good
  slot is accepted but not written);
- the write register and the one skid register in front of the two banks (beat b
  in bank b mod 2);
- the verdict two cycles after the last beat, with the good bits, the erasure
  count, judging each parity once and in turn, and the NAK, which sets g to X - 1
  and e to 0 and keeps the pending claim;
- the free pointer F, one slot a cycle up to the earlier of R and the start of the
  set of the next parity to judge, standing still while a repair is pending or
  the receiver waits, unless the wait has found R on the slot that F holds;
- the reader, which starts on a good data slot at R and reads one beat a cycle;
- the repair engine, which reads survivors and writes the rebuilt beats only in
  bank cycles that the reader, the skid and the write register leave free.

It checks that no write hits a good slot (except a copy of a parity whose group
was closed by counting, which writes the same parity into a slot that is never
read again), that two writes never meet on a bank and the skid never overflows,
that the reader reads only beats of sequence R and delivers in order, that R
reaches the slot that F still holds only with a far end that breaks the admission
rule and then waits there, that every parity is judged in turn,
that beat 0 is written before its verdict, that the repair queue never holds more
than D groups, that every NAK is raised within six cycles of the last beat that
decided it, that every NAK follows a loss that no earlier NAK has followed, and the
liveness property that everything sent can still be delivered. It leaves out the
far end's own state and its round trip (it sees the receiver's acknowledge at once
and may restart a replay at any boundary, so it can send copies of one codeword
back to back), fillers, restarts, receive disable, the
CRC (a verdict is drawn with the codeword), damaged sequence fields and the
ten-beat timing. With two beats, beat 1 is written one cycle before the verdict,
while the design has nine beats of margin, so the model is the harder case for
read-before-write. It runs with three losses.

Results
-------

Figures from ``make model`` with four verifier threads on a 15-thread host that
other work was also using, on commit 510301b (git blobs 363418d for the message
model and 69891ea for the pipeline model). Its twenty runs took 79 minutes. The
state counts do not depend on the load, and the times do. Every run ended with
"No error found". messages_peer_cleared_loss ran on its own afterwards, on commit
0c7c478, with the safety properties only. With the liveness property as well,
it had explored its states without an error, and its liveness proof was stopped
after about 15 minutes with about 118 million of its 122 million liveness
constraints still open.

============================ ============ ============= ==========
run                          states       rules fired   time (s)
============================ ============ ============= ==========
messages_loss                2,283,695    5,881,895     37
messages_restart             5,890,470    17,494,908    110
messages_peer                7,983,300    23,896,255    157
messages_filler              1,714,095    4,252,445     24
pipeline                     6,444,746    16,163,789    176
messages_lapped              10,136,490   25,434,800    178
pipeline_lapped              4,227,195    9,968,177     94
messages_twice_distinct      3,714,521    10,466,429    62
messages_peer_twice_distinct 9,236,115    26,539,925    172
messages_twice               6,096,449    17,140,931    104
messages_peer_twice          10,969,905   33,630,165    208
messages_thrice              779,717      1,917,982     7
messages_peer_thrice         3,772,545    9,540,330     54
messages_thrice_line         947,609      2,656,774     9
messages_peer_thrice_line    5,522,135    16,126,420    100
messages_thrice_loss         20,019,139   59,381,091    398
messages_peer_thrice_loss    24,576,295   85,505,845    573
messages_cleared             3,510,009    10,749,318    43
messages_peer_cleared        33,395,225   116,233,030   763
messages_cleared_loss        68,987,875   226,266,365   1,494
messages_peer_cleared_loss   125,379,755  513,106,655   589
============================ ============ ============= ==========

The two-reset runs have a few more states than with release 1.6's rule (6,093,999
and 10,810,725 for messages_twice and messages_peer_twice), because a port now
also keeps whether its epoch is confirmed, and a codeword whether it is from
before a reset of both domains.

The counts are lower than those of the earlier versions, although the runs now
have more losses, because the sender follows the admission rule at set index 2
and never fills the last two slots. Most of the time goes to proving the liveness
property. To show that it can fail, the loss run was repeated without the
dropped-below-R request. It stops with the liveness property violated after A's
final acknowledge is erased, because A then replays for ever and B drops every
replayed codeword without answering. Other checks were shown to fail on
deliberately broken copies, each stopping within a second. The first group below
was run on the current models:

============================================ ==========================================
change                                       check that fails
============================================ ==========================================
B acknowledges R, as before the fix (both)   NAK without a new loss
good copy of a held slot counted as not      NAK without a new loss
good (both)
parity beyond g + e + 1 taken as good        a parity passed without its judgement
(messages)
sender without the admission rule at set     R passes the slot that F still holds
index 2 (messages, before R waited there)
a NAK clears the pending claim a, as the     write to a good slot
RTL did (pipeline)
NAK bound set to 2 cycles (pipeline)         NAK later than the bound
B acknowledges R + 1                         acknowledge of a sequence never sent
============================================ ==========================================

These were shown to fail on the versions before the current one and were not
repeated:

============================================ ==========================================
change                                       check that fails
============================================ ==========================================
rebuilt codeword always taken as data        filler and data confused
control codewords allowed inside the span    receiver resolves only what was sent
sender admits 12 ahead of its base           sender overwrites a held slot
B keeps its slots on a peer's restart        delivery out of sequence
skid register never drains (pipeline)        skid register full
reader skips a sequence (pipeline)           delivery out of sequence
refused claim behind R dropped (pipeline)    write to a good slot
============================================ ==========================================

Most of the other checks failed on the model versions before the fixes listed
below. These assertions never failed in any run, so nothing shows yet that they
can: parity built from a slot not held, two writes to one bank, parity passed out
of order, codeword of an older epoch, new epoch not at its first sequence,
codewords lost across a restart, a good slot of another sequence, and the range
of the erasure count.

A damaged parity settles the rule for a parity beyond g + e + 1. A copy of the
message model that takes such a parity as good fails (finding 19), and the same
copy without damage passes, so counting it as not good is needed and not only
safe. Dropping it without counting still passes the loss run, at the cost of a NAK
at the next data codeword. In the pipeline model it makes no difference whether a
refused claim is found beyond g + e + 1 at its claim, as in the RTL, or at its
verdict. Both pass the pipeline run with two losses.

Findings
--------

Each finding was a counterexample of one of the models, unless it says otherwise.
The decision taken is now part of the model and has to go into the
specification. The testbench case follows each one.

1. **Repeated restart control.** "At most one control codeword between two
   numbered codewords" kept a restarting port at one restart_req. When that one
   was erased, the handshake never completed. The limit now applies only while a
   numbered codeword (replay, parity or a filler closing a set) is waiting to go,
   otherwise control codewords repeat at the repeat interval. Test: reset A with
   both MAC ports idle and erase A's first control codeword. The handshake must
   complete within 256 cycles plus the round trip.

2. **Replay inside the parity span.** A replay timer expiring after set index 7D
   started the replay at once, with a control codeword in front of it. B counted
   the erased control codeword as the group's parity, closed the group and moved
   R past a parity that A had not yet sent, and then acknowledged it. A replay
   (timer or NAK) requested while the last numbered codeword sent has set index
   7D to 9D - 2 now starts after the set's last parity. The framer closes the set
   first, with fillers for the remaining data positions. Test: stop the MAC after
   set index 7D with REPLAY_TIMEOUT set low, then erase one codeword. Between
   index 7D and the last parity, pcs_tx must show only numbered codewords, the set
   must be completed with fillers and D parities, and the replay must start after
   them.

3. **Parity judged through an aliased slot.** With R held in a set by pending
   repairs, the erasure of the next set's parity at L + SLOTS was counted in place.
   Its slot still held a codeword of the current window, so the group looked
   complete and a third rebuild was queued. A parity outside [L, L + 50] is now
   never judged. It is an overflow and raises a NAK. With this rule no more than D
   rebuilds are ever pending. Test: erase one data codeword in each group of a set
   and the first parity of the next set before the repairs finish. The result must
   be a NAK with X in the first set, no fourth pending rebuild, and correct data
   after the replay.

4. **Acknowledge passing the replay point.** During a replay, an acknowledge
   beyond the replay point freed a set and the replay went on to read the freed
   slots. When an acknowledge beyond the replay point is taken, the replay now
   continues from the acknowledge point (and ends if that is the next sequence).
   Test: during a replay of two sets, deliver a control codeword whose ack passes
   the first set's last parity while the replay is still in that set. No codeword
   below the ack may follow on pcs_tx, and the replayed codewords must check.

5. **Rebuild against a replayed copy.** A replayed copy of a member that waited
   for its rebuild was written, and the rebuild then wrote over the good slot. In
   the pipeline model the same member's claim had been accepted before its group
   was judged, and the rebuild completed after R and L had moved on, marking the
   slot of the next owner good with stale data. A claim for a slot that waits for
   a rebuild is now refused (counted as an erasure), and a good verdict of a member
   cancels its queued or running rebuild. Test: erase data codeword k and let a
   replay resend k while its repair runs. k must be delivered once, and
   codeword k + 51 must later be delivered with its own data.

6. **Second copy of X.** While waiting, the claim check accepted X again behind a
   pending claim of X, and the second copy's beats went into a slot that the first
   copy's verdict had just made good. Had the second copy been corrupt, bad data
   would have been delivered. While waiting, X is now accepted only if it is after
   the pending claim a, as outside waiting. The claim pointer a is cleared when its
   own verdict arrives, whether good or not, so a lost copy can be claimed again
   (a writer's decision, not a separate counterexample). Test: after a NAK, send X
   twice back to back, the second copy with a CRC error. X must be delivered once
   with the first copy's data.

7. **Verdict after R passed.** An erased parity was counted in place, its group
   closed, and R and L moved on while a replayed copy of the same parity waited
   for its verdict. That verdict then marked its slot good, which by then belonged
   to sequence P + 51. The verdict of an accepted claim for a sequence before R is
   now a duplicate, even when the sequence is after g. Test: flag a group's parity
   as uncorrectable and replay it right behind itself by a timer replay. P + 51
   must later be delivered with its own data.

8. **X already passed.** A NAK was raised while the reader was delivering X (in the
   pipeline model R moves at the end of a delivery), and the replayed X then
   failed the claim check because its slot was good, so the wait never ended. In
   the design R moves when delivery starts, but X can still be good and not yet
   read. A good copy of X now ends the wait even when it is not written (g = X).
   Test: raise a NAK (two erasures in one group) while codeword X = R is good and
   waits behind a delivery. The replayed X must end the wait and be delivered once.

9. **Peer restart leaves the acknowledge point ahead.** After B's reset, A
   replayed from its base but kept its older, higher acknowledge point. When a
   replayed codeword was erased, A's timer replays started above it and B waited
   for ever. At the end of a peer restart the sender's acknowledge point is now set
   to its base. Test: reset B, and erase the first data codeword of A's replay
   from base. A's next replay must start at base and the stream must recover.

10. **Span rule during a peer restart.** B reset while A was inside a parity span.
    A stopped numbered codewords for the restart but the placement rule kept it
    from sending restart_ack, so neither side moved. The placement rule now holds
    only while the link is up. Test: reset B when A's last codeword has set index
    7D. The handshake must complete. The model starts A's replay from its base at
    once, and the testbench case showed that the design closed the open set first,
    which B took as a sequence error. The design now starts the replay at once, as
    the model does.

11. **Lost restart_req = 0.** After its restart, B's control codeword with
    restart_req = 0 was erased. A kept sending restart_ack = 1, but B, with nothing
    of its own to send, never answered. A control codeword with restart_ack = 1
    received while the receiver is not RESTARTING now requests a control codeword.
    Test: reset B and erase B's first control codeword with restart_req = 0. A must
    clear peer-restarting within 256 cycles plus the round trip and replay from base.

12. **Duplicates across a peer restart.** The restart rule allowed the restarted
    peer to deliver again the codewords of one set. The model shows that it
    delivers again everything from the set start of the sender's acknowledge
    point, up to SLOTS + D sequences, when acknowledges were lost. The specification
    now gives that bound. Test: reset B after it has delivered two sets while its
    control codewords to A are erased. B must deliver again from A's base, and
    nothing earlier.

13. **Refused copy behind R.** This one appeared in the pipeline model once a
    parity beyond g + e + 1 counted as not good. After a NAK, R passed a held
    codeword before the verdict of its replayed copy, whose claim had been
    refused. The model dropped that verdict without counting it, so g + e fell
    behind the stream, and the set's two parities, which then arrived beyond
    g + e + 1, were counted one place early. That count closed group 0 while a
    replayed copy of its parity, accepted a cycle before, was still being written
    into the parity slot. A refused claim now counts as not good even when R has
    passed its sequence, as the verdict rules of the specification already say.
    Only an accepted claim is a duplicate there. Test: none of its own, because
    the checker already counts such an arrival. The pipeline run covers it.

14. **Second NAK after the wait.** Both models, once the sender moves a running
    replay to a later acknowledge and B acknowledges R. In the message model A
    sends 0, loses 1, sends 2, loses 3 and sends the parities 4 and 5. Group 1
    (1 and 3) has two losses, so B raises a NAK with X = R = 1. The replay brings
    1, R runs over the held slot 2 to 3, and B acknowledges 3. A moves its replay
    from 2 to 3, and 3 arrives with g = 1, beyond g + e + 1, so B raises a
    sequence-error NAK although nothing new was lost. The acknowledge is now the
    earlier of R and g + 1 (X while waiting), so it follows g after the wait until
    g reaches R. B then acknowledges 2, A goes on with 2, and its good copy places
    g = 2. Every NAK must now follow a loss that no earlier NAK has followed.
    Test (D = 3): in set S lose data S + 1 and give the parity of group 1 (S + 25)
    a payload fault, so that the rebuild fails and the NAK names X = S + 1 while
    the rest of the set is held. When the replayed S + 1 arrives, R passes the
    set's last parity and a control codeword follows at once. Its ack must be
    S + 2, not R. A far end that moves its replay to that ack must see exactly one
    NAK and complete, in-order delivery. The testbench's far end needs the move
    rule for this case.

15. **Good copy of a held codeword.** With the acknowledge at g + 1, the replay
    after a wait resends codewords that B holds. Counted as not good, as both
    models did, the copies left g behind, so the acknowledge stayed at g + 1
    behind R. A later replay from it brought codewords that F had already freed,
    and B raised an overflow NAK with no new loss. A good copy now places g
    (g = c, e = 0) without being written, as the specification and the RTL do.
    Test: the case of finding 14, which resends held codewords.

16. **Replayed copies behind a freed set.** The message model used to free a set as
    soon as R passed its last parity. After a NAK whose X lay in a set that R then
    left over held slots, the replayed copies of that set fell outside the window
    and raised an overflow NAK. Both models now have the free pointer of the
    specification, which a NAK holds at the start of the set of the first parity
    at or after X. This was a fault of the model, not of the design. Test: the
    free-pointer case of far_nak.

17. **R reaching the slot that F holds.** A peer that keeps the rules can't bring
    this about, because the framer admits set index 7D only when the set's last
    parity fits. A sender without that rule, as the message model was before, can
    make R reach F + 51. In the model A loses 0 (recovered by a timer replay) and
    1, group 1 waits for its repair, so F stays at 0, and A sends the next set's
    data 6 to 9 and parity 10. Parity 10 lies outside [F, F + 9], which raises an
    overflow NAK with X = 1. When the replayed 1 arrives, R runs over 2 to 9 to 10,
    whose slot is slot 0 and still good with sequence 0. The RTL advanced R on the
    good bit of its slot and never compared R with F. At D = 3 it would take S + 51
    to S + 53 for consumed parities and then deliver slot S + 3 as sequence S + 54.
    The models now keep the admission rule, and R asserts that it never reaches
    F + SLOTS. The RTL now stops R at F + 51, on the slot that F holds, until F has
    freed it (specification, section "Resolve point and delivery"), so it never
    delivers stale content. It is not proof against every such peer. A NAK raised
    while R waits there names X = R, one beyond the window, and since F stands
    still while the receiver waits, no copy of X is taken until a restart (the
    third case of the testbench run peer_faults, a listed miss). The rule of
    section `A wait on the slot that F holds`_ removes that stall. Test, in the
    testbench runs far_end and peer_faults
    (D = 3, PCS at full rate): a far end that admits set index 21 with s - B < 51, a
    burst of losses at set indices 0 to 2 of set S so that three repairs hold F at
    S while S + 27 to S + 50 arrive, and parity S + 51 to raise the overflow NAK.
    Both sets are filled up with fillers after their first data codewords, so that
    R passes them faster than the replay comes back and reaches S + 51 while F is
    still at S. After the replay R must stop at S + 51, and delivery must be
    complete and correct. Before the fix the block failed the case and delivered
    the parities of set S as S + 75 to S + 77.

18. **Pending claim of X across a NAK.** The RTL used to set a to X - 1 when it
    raised a NAK, even while a copy of X accepted just before waited for its
    verdict. A second copy of X right behind it was then accepted during the wait.
    The first copy's verdict ends the wait and marks slot X good, and the second
    copy's remaining beats were written into that good slot. The pipeline model
    found this with copies of 1 sent back to back: refused copies counted as
    erasures until a parity position was judged ambiguous, the NAK (X = 1) came
    from the verdict just before an accepted copy of 1, and the next copy's beat 1
    went into slot 1 after that copy had made it good. The specification keeps a
    until its verdict, and the model and the RTL now do so too. A real peer does
    not send X twice back to back at that moment, so the case needs a scripted far
    end. Test, in the testbench runs far_end and peer_faults (D = 3): the arrival
    that raises a NAK is followed directly by two copies of X = R, the first intact
    and the second with a payload bit flipped, while the reader is still busy with
    X - 1. X must be delivered once with the first copy's data, and a later rebuild
    that reads slot X must pass. Before the fix the block failed the case. It
    delivered X from the first copy, but the rebuild failed and raised a second
    NAK.

19. **Damaged parity sequence.** A parity whose sequence field names the parity of
    its group in an earlier set is not after g, so it is dropped as a duplicate and
    not counted. The next parity then arrives one beyond g + e + 1 and must count
    as not good, which places it where the dropped parity was. Taken as good, it
    skipped the judgement of the dropped parity's group. Test, in the testbench run
    tags (D = 3): deliver set S whole, except that the sequence field of parity
    S + 24 reads S - 3 (group and position fields intact). S + 25 and S + 26 then
    count as not good in the places of S + 24 and S + 25, groups 0 and 1 close with
    their parities missing, data S + 27 raises one sequence-error NAK with
    X = S + 26, and delivery is complete after the replay.

A wait on the slot that F holds
-------------------------------

Release 1.1 holds F through every wait for a replay. With a peer that breaks the
admission rule, R can stop at F + SLOTS on the slot that F still holds (finding
17), and a NAK raised there names X = R, one beyond the window. The claim check
refuses every copy of X, because F never moves during the wait, so the receiver
waits until a restart. The ECO changes one thing. A wait still holds F, unless
in some cycle of it R stands on the slot that F holds. From then on until the
wait ends, F moves on to its limit, one slot a cycle, as it does outside a wait.
During a wait the limit is the start of X's set, because the acknowledge is X
and the next parity to judge is the first one at or after X. X and the codewords
behind it therefore come inside the window, while every member of X's set stays
held for the judgements that the replay brings. The register wait_lapped holds
the condition and is cleared when the wait ends.

Both models take the rule (``RULE_LAPPED``), and a switch (``RULE_ADMIT``) gives
a peer that admits set index 2 whenever its slot is free, without room for the
set's parities. R now waits on F's slot as the RTL does, and X is claimed only
inside the window, as the claim check does. Two new runs use that peer:

================= =========================================================
run               constants
================= =========================================================
messages_lapped   messages_loss with the peer that breaks the admission rule
pipeline_lapped   pipeline with that far end and two losses
================= =========================================================

Every run now checks two more properties. An invariant fails any run with a
peer that keeps the rules if R ever reaches F's slot, and a cover property fails
a lapped run that never reaches a wait which found R there. In the pass below it
was reached in 147,420 states of messages_lapped and 48,980 of pipeline_lapped.
The pipeline's far
end, when it breaks the rule, can overflow the window with no loss at all, so
pipeline_lapped does not check that every NAK follows a new loss. The message
model still checks it.

With three losses, pipeline_lapped explored 34.8 million states in 214 s
without an error and reached the lapped wait 432,450 times, but its liveness
proof had not ended after 600 s on two threads. The run therefore keeps two
losses. It leaves out a third loss during a lapped wait, while the message run
covers two losses together with the lapped wait.

The first lapped pipeline runs also showed that the pipeline model judged a
parity again after a NAK although R had already passed it, and counted members
behind R as missing after F had freed them. That gave a NAK without a new loss,
and a rebuild of a member that R had already delivered, whose write then hit a
good slot of the next owner. Both needed a far end that breaks the admission
rule, because only then can a NAK name X in a set whose members F has passed.
The specification already has the rules (section "Judging a group"), and the
pipeline model now follows them. The pipeline run with a far end that keeps the
rules still passes, with 6,444,746 states instead of 6,301,346, so the rules also
matter there, although the checks never failed without them.

Release 1.1's rule stays in the source. ``make model-stall`` runs the loss run
with the faulty peer and ``RULE_LAPPED`` false, and it passes only when the
verifier reports the liveness property violated. In its counterexample the line
erases 20, so a pending repair holds F at 18 while the peer sends set 24 up to
parity 28, which overflows with X = 20. The replayed 20 takes R over the held
slots to 28, on F's slot. The copy of parity 23 then has a damaged sequence field
that names 11, so it is dropped as a duplicate, and the copy of 24 behind it is a
sequence error. That NAK names X = 28, which F never lets in. The run ends (the
verifier's threads can find another trace of the same kind):

.. code-block:: text

   liveness property "progress: everything sent is acknowledged" violated:
   ...
   Rule "line damages the sequence field of a parity", sets: 3 fired.
   AB.word[0].tag:11
   Losses:2
   Fresh:true
   ----------
   ...
   Rule "B receives codeword" fired.
   B.request:true
   B.waiting:true
   B.lapped:true
   B.nak:0
   B.awaited:28
   B.judged:28
   ...
   Rule "A sends numbered" fired.
   A.point:27
   AB.count:1
   AB.word[0].epoch:0
   AB.word[0].seq:26
   AB.word[0].tag:26
   AB.word[0].kind:DATA

The figures come from one pass of ``make model`` with two verifier threads, which
took 14 min 23 s in all, and from ``make model-stall`` after it. Both ran on
commit 6294563 with this change, whose model sources are the git blobs 521d48a
(message model) and 69891ea (pipeline model). messages_stall ended with the
liveness property violated, as it must.

================= ============ ============= ==========
run               states       rules fired   time (s)
================= ============ ============= ==========
messages_loss     2,283,695    5,881,895     37
messages_restart  5,890,470    17,494,908    117
messages_peer     7,983,300    23,896,255    167
messages_filler   1,714,095    4,252,445     26
pipeline          6,444,746    16,163,789    181
messages_lapped   10,136,490   25,434,800    199
pipeline_lapped   4,227,195    9,968,177     98
messages_stall    10,347,280   25,905,260    220
================= ============ ============= ==========

The restart epoch
-----------------

Every control codeword carries the sender's restart epoch and its peer_epoch, the
epoch of the last announcement that it took from the peer (0 after its own reset).
Both ports of the message model follow the rule of the specification (section
"Restart"), with ``RULE_CONFIRM`` true. A port keeps its epoch and whether it is
confirmed through a clk_port reset. A reset after a completed handshake flips the
epoch and confirms it, a reset while restarting after an announcement marks it
unconfirmed, and an answer that returns an unconfirmed epoch flips it and confirms
it instead of ending the restart. A port keeps the epoch of every announcement that
it takes, also while it is already peer-restarting. Both ports start with the
link up and epoch 0 confirmed, as after the power-up handshake. B sends no numbered
codewords, so the model keeps only what the restart needs on that side: a base
that each reset of B chooses, and in A the base taken from B's latest
announcement, which A's answers return as ack. The invariant "restart: A resolves
from the latest base of B" checks that base once both ports are up.

A reset of both domains (``CLEARS_A``, ``CLEARS_B``) clears the epoch to 0,
unconfirmed, and starts the quiet time. The model has no time, so the quiet time
is a mark on codewords. At a reset of both domains of a port, every codeword on
either line is marked as from before it, and so is every codeword that the other
port sends while a marked one is still on its way to it, because it may tell of a
state that the marked one is about to change. The quiet time ends only once no
marked codeword is on either line. The design's 4,095 cycles stand for that
condition, on a line whose round trip with both blocks is shorter.

The restart runs reset one port two or three times, each time with first set 0 or
1 (base 0 or 6). FIRST_SET keeps its value across a clk_port reset (interface,
section "Registers"), so equal bases are the usual case, and the distinct runs
take the other first set at the second reset, as when software writes FIRST_SET
between the resets.

============================ ==================================================
run                          constants
============================ ==================================================
messages_twice               one loss, two resets of A
messages_peer_twice          one loss, two resets of B
messages_twice_distinct      messages_twice, with the other first set at the
                             second reset
messages_peer_twice_distinct the same on B
messages_thrice              no loss, three resets of A, the third with both
                             lines empty
messages_peer_thrice         the same on B
messages_thrice_line         no loss, three resets of A at any time
messages_peer_thrice_line    the same on B
messages_thrice_loss         messages_thrice_line with one loss
messages_peer_thrice_loss    the same on B
messages_cleared             messages_thrice_line, any of the three resets a
                             reset of both domains
messages_peer_cleared        the same on B
messages_cleared_loss        messages_cleared with one loss
messages_peer_cleared_loss   the same on B, safety properties only
============================ ==================================================

Every one of these runs passes (section `Results`_), so a stale answer is never
taken with up to three resets of one port within one handshake, whichever of them
are resets of both domains, with or without a loss and with codewords of the
middle epoch still on the line.

Without a bound on the line's delay no rule can keep this after a reset of both
domains, because the port then has no record of what it sent before. Suppose a
port completes a handshake: it takes an answer and sends restart_req = 0, and the
peer repeats its answer once more before that control codeword reaches it and
then takes data. If both domains are now reset and the software writes the same
FIRST_SET, the port starts again in the same state as before the handshake, and
the repeated answer, if it is still on the line, carries exactly the fields that
the port took last time. The quiet time is that bound.

The rejected rules stay in the source. ``RULE_CONFIRM`` false gives release 1.6's
epoch, which flips at every reset that follows an announcement and is never
confirmed, or with ``RULE_FLIP`` false one that flips at every reset. With
``RULE_CONFIRM`` false, ``RULE_ANSWER`` chooses the rules before the epoch:
``ANSWER_ANY`` is release 1.4's rule, restart_ack taken as it comes, which is also
the epoch rule without its comparison, ``ANSWER_ANNOUNCED`` is release 1.5's,
restart_ack taken only after the port's own announcement has gone since its reset,
and ``ANSWER_BASE`` takes it only when the answer's ack equals the port's own
base. ``RULE_QUIET`` false drops the quiet time, and ``CLEAR_UNCONFIRMED`` false
leaves the epoch confirmed after a reset of both domains. ``make model-answer``
runs each where it fails and passes only when every verifier stops on the
violation given:

=========================== ============== ============================= ========================== =======
run                         rule           size                          violation                  states
=========================== ============== ============================= ========================== =======
messages_answer             any            messages_twice_distinct       acknowledge of a sequence  1,554
                                                                         never sent
messages_announced          announced      messages_twice_distinct       acknowledge of a sequence  2,763
                                                                         never sent
messages_base               base           messages_twice                acknowledge of a sequence  25,060
                                                                         never sent
messages_answer_peer        any            messages_peer_twice_distinct  A resolves from the latest 3,164
                                                                         base of B
messages_announced_peer     announced      messages_peer_twice_distinct  A resolves from the latest 835
                                                                         base of B
messages_base_peer          base           messages_peer_twice           receiver resolves only     815,103
                                                                         what was sent
messages_flip               flip at every  messages_thrice               acknowledge of a sequence  2,190
                            reset                                        never sent
messages_flip_peer          flip at every  messages_peer_thrice          A resolves from the latest 1,973
                            reset                                        base of B
messages_epoch_line         release 1.6    messages_thrice_line          acknowledge of a sequence  1,515
                                                                         never sent
messages_epoch_loss         release 1.6    messages_thrice with one loss acknowledge of a sequence  12,978
                                                                         never sent
messages_epoch_peer         release 1.6    messages_peer_thrice_line     A resolves from the latest 12,149
                                                                         base of B
messages_epoch_cleared      release 1.6,   messages_cleared              acknowledge of a sequence  8,228
                            no quiet time                                never sent
messages_epoch_cleared_peer release 1.6,   messages_peer_cleared         A resolves from the latest 851
                            no quiet time                                base of B
messages_no_quiet           no quiet time  messages_cleared              acknowledge of a sequence  5,957
                                                                         never sent
messages_clear_confirmed    clear leaves   messages_cleared              acknowledge of a sequence  17,139
                            the epoch                                    never sent
                            confirmed
=========================== ============== ============================= ========================== =======

Each verifier stops on the first error that one of its threads finds, so the state
counts, from one pass with two threads on commit 510301b (message model blob
363418d), change from pass to pass. Every run but messages_base_peer stops within
a fifth of a second, and that one within 6 s.

The ack rule fails as soon as both resets announce the same base, because an
answer to the first announcement then carries the same ack as one to the second.
In one trace of messages_base no codeword is lost:

1. A is reset with first set 0 and announces base 0. B sets its receive state from
   it and answers, and A takes the answer and sends restart_req = 0.
2. B repeats its answer before that control codeword reaches it. B then clears
   peer-restarting, and A sends data codeword 0.
3. A is reset again with first set 0. B's repeated answer, still on the line, has
   ack 0, equal to A's base, and A takes it before its own announcement has gone.
4. B never sees the second restart. It delivers 0 of the first stream and
   acknowledges 1.

With the current rule the second reset flips the epoch, because the handshake had
completed, so the repeated answer returns the other value and A waits for the
answer to its own announcement.

Release 1.6's epoch flips at every reset that follows an announcement, so a third
reset returns it to the value of the first. In messages_epoch_line A is reset with
first set 1 and announces epoch 1, which B takes. A is reset with first set 0,
which flips the epoch to 0, and announces again, and is reset a third time while
that announcement is still on its way to B. The epoch is 1 again, B sends another
answer with peer_epoch 1 before the announcement of epoch 0 arrives, and A takes
it, although B's receive state is still that of base 6. With the current rule the
second and third resets keep the epoch at 1 and mark it unconfirmed, so that
answer only flips A's epoch to 0, and A waits for B to answer an announcement of
epoch 0, which A sent only after the flip.

Release 1.6 sets the epoch to 0 at every reset of both domains. In
messages_epoch_cleared A is reset in both domains with first set 1 and announces
base 6 with epoch 0, and is reset in both domains again with first set 0 before
B's answer arrives. B takes the first announcement and answers with peer_epoch 0,
and A, at epoch 0 again, takes that answer while B's receive state is that of
base 6. The same trace with the quiet time but with the epoch left confirmed
(messages_clear_confirmed) shows why the clear must leave the epoch unconfirmed:
the quiet time ends once the lines are empty, but B, still peer-restarting on
base 6, goes on answering with peer_epoch 0.

messages_no_quiet shows why the confirmation alone is not enough. A is reset in
both domains and announces base 6 with epoch 0. B answers, A flips to epoch 1
and announces it, and A is reset in both domains again before B has taken that
announcement. A stale answer with peer_epoch 0 still on the line flips A to epoch
1, B then takes the announcement of epoch 1 from before the second reset and
answers it, and A takes that answer.

Decisions taken while writing the models
----------------------------------------

These rules were needed to write the models, and no counterexample was involved:

- A port takes no acknowledge while it is RESTARTING, nor from any control
  codeword with restart_req = 1, because the peer's R is not yet set from its
  base. A restarting port only compares the peer_epoch of an answer with its own
  epoch.
- A data or filler codeword beyond g + e + 1 is a sequence error and raises a NAK.
  It is not counted as an erasure, so the claim check and the verdict agree. A
  parity there counts as not good instead, because its sequence field is not
  covered by a CRC and can't prove a gap. A parity outside [F, F + 50] is still
  an overflow.
- In the pipeline model a claim is accepted against g + e + 1 counting pending
  verdicts. When one of those verdicts turns out to be a duplicate, the accepted
  claim can be beyond g + e + 1 at its own verdict. That is a sequence error for
  every kind, parity included, as in the RTL. Counting such a parity as not good
  passed the pipeline run of the earlier version as well.
- A refused claim is found beyond g + e + 1 at the claim, counting pending
  verdicts, as in the RTL.
- The sender follows the framer's admission rule at the start of the span, so the
  parities of the open set always fit in its slots.
- An accepted claim whose sequence R has passed by its verdict marks no slot but
  still places g, as in the RTL. The specification calls it a duplicate. Both
  give the same g + e, because R can only have passed it by counting.
- While waiting, the pipeline model also accepts the codewords behind a claimed X,
  as the RTL does. Their verdicts count once X's verdict has ended the wait.
- Nothing is counted while the receiver's link is down, as in the RTL.
- B sends a control codeword whenever one is requested, and a move of g alone
  requests none. The repeat interval covers an acknowledge that changes with g.
- SLOTS is at least SET_LEN + 8D, as derived above.
