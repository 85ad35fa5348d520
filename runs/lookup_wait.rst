Lookup wait behind a rollback
=============================

The interface gave "up to about 80 cycles" for a lookup waiting while its
bank rolls back a 64-put batch, and the plan derived it from the bank alone.
With the crossbar's fixed order (batch controller, lookup port, scrub walker)
the figure does not hold once a batch for the same bank follows the aborted
one. While the bank's credits are out, the controller's item queue fills
with that batch's puts, and when the credits return all of them are granted
ahead of the waiting lookup, since their batch's header came before it. The
port's in-order request queue stays full behind that lookup, so
``lkup_req_ready`` stays low for the rollback and the backlog together. No
requirement bounds this wait, so the documents were corrected and the design
was left as it is. The plan's Crossbar section now derives at most 125
cycles, and the interface's Flow control says up to about 125 cycles.

Runs
----

The measurement is a bench case that is not one of the sign-off runs. It is
kept as ``runs/lookup_wait.patch``, applied to a copy of ``tb/`` at commit
``837623b``, and run with the bench's usual simulator command line on the
design's file list (the memory models and ``sim/cells`` included) as
``+test=lookup_wait +seed=S +rounds=R`` with the plusargs below. For the
FORMAT_ERRORS build the copy was first patched with that ECO's RTL, bench and
model patches, as ``make format-errors-src`` does. Each round opens lookups
of a random hash in one bank in every cycle, with IDLE_TIMEOUT 1024 and
``flash_tready`` high, aborts a batch of 64 puts of that bank (keys of 4 to
16 bytes, no value), sends the chosen batches right behind it and records the
longest run of cycles with ``lkup_req_ready`` low. With ``+walk=1`` the
write offset is first brought to within 300 words of the next zone, so that
a scrub walk runs through most rounds. The scoreboard checks every lookup
answer as in the sign-off runs, and all 80 runs printed BENCH PASS. With
``+limit=90`` the first round fails (BENCH FAIL, 94 cycles, more than 90).

Seeds 1 to 4 of each row ran on both builds. "Walk" counts the rounds in
which a walk was running at the end of the longest wait.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 12 11 11

   * - batches behind the aborted one
     - responses
     - walk
     - rounds
     - with walk
     - base
     - FORMAT_ERRORS
   * - none
     - 100%
     - no
     - 48
     - 0
     - 68
     - 68
   * - one of 64 puts
     - 100%
     - no
     - 48
     - 0
     - 94
     - 94
   * - one of 64 puts
     - 60%
     - no
     - 48
     - 0
     - 94
     - 94
   * - one of 64 puts
     - 100%
     - yes
     - 48
     - 28
     - 105
     - 105
   * - one of 64 puts
     - 60%
     - yes
     - 48
     - 28
     - 105
     - 105
   * - 1 to 8 of 1 to 64 puts
     - 60%
     - no
     - 96
     - 3 and 2
     - 104
     - 96
   * - 1 to 8 of 1 to 64 puts
     - 60%
     - yes
     - 48
     - 28
     - 105
     - 105
   * - forty one-put batches
     - 100%
     - yes
     - 48
     - 28
     - 78
     - 78
   * - 1 to 4 puts, then 64 puts
     - 60%
     - yes
     - 48
     - 28
     - 107
     - 107
   * - 1 to 5 batches of 1 to 3 puts, then 64 puts
     - 60%
     - yes
     - 48
     - 28
     - 107
     - 107

The figures are the longest wait of each row in cycles. The two builds give
the same figures in every row but the sixth.

Cause
-----

A trace of the base build (seed 1, ``+behind=1 +walk=1 +trace``, bank 1)
shows the three parts. Its grant field gives the scrub walker, the controller
and the lookup port from the left, code 4 is ROLLBACK and sequence 3 is the
bank reading its undo log. The ROLLBACK is granted at cycle 10031 and the
bank starts reading its undo entries at 10039, when the last credit is taken:

::

  trace 10031 ready 0 host_ready 1 credits 3 control 1 mask 1111 code 4 hold 0 grant 010 items 3 sequence 0 outstanding 7
  trace 10036 ready 1 host_ready 1 credits 3 control 0 mask 0000 code 1 hold 0 grant 001 items 4 sequence 1 outstanding 7
  trace 10039 ready 0 host_ready 1 credits 0 control 1 mask 0010 code 1 hold 0 grant 000 items 3 sequence 3 outstanding 7
  trace 10104 ready 0 host_ready 0 credits 0 control 1 mask 0010 code 1 hold 0 grant 000 items 16 sequence 3 outstanding 7
  trace 10107 ready 0 host_ready 0 credits 1 control 1 mask 0010 code 1 hold 0 grant 100 items 16 sequence 0 outstanding 7
  trace 10108 ready 0 host_ready 0 credits 1 control 1 mask 0010 code 1 hold 0 grant 010 items 16 sequence 0 outstanding 7
  trace 10115 ready 0 host_ready 1 credits 1 control 1 mask 0010 code 1 hold 0 grant 100 items 12 sequence 0 outstanding 5
  trace 10139 ready 0 host_ready 1 credits 1 control 1 mask 0010 code 1 hold 0 grant 100 items 3 sequence 0 outstanding 4
  trace 10142 ready 0 host_ready 1 credits 1 control 0 mask 0000 code 1 hold 0 grant 001 items 4 sequence 0 outstanding 4
  trace 10144 ready 1 host_ready 1 credits 1 control 0 mask 0000 code 1 hold 0 grant 001 items 4 sequence 0 outstanding 5

The credit is back at 10107, 76 cycles after the grant, and the item queue
is full. The waiting scrub takes the first slot, the controller takes every
slot but the scrub's one in eight until its queue is down to the three items
whose offsets the packer has not yet returned, and the lookup is granted at
10142. ``lkup_req_ready`` is low from 10039 to 10143, 105 cycles. Without a
walk no scrub takes a slot, the queue drains in 26 cycles instead of 35, and
the wait is 94 cycles. Without a batch behind, the lookup goes as soon as the credit returns,
which gives 68. Forty one-put batches give less, because the hold stops the
controller at the first batch whose header came after the waiting lookup.

The plan's figure of 125 takes the worst of each part. The run starts on the
cycle after the grant at the earliest (here eight cycles later), the backlog
counts the whole item queue and the operation register with the batch's
COMMIT (here the queue drains to three), and every slot the batch's own puts
can take is taken. Together these account for the 18 cycles between 107 and
125.

Not checked
-----------

The figure of 125 is derived in the plan, not proven, and no run reached
it. The bench does not check the wait, and the measurement case is not
part of sign-off. A batch aborted ahead of the lookup in the same bank after
the first one adds its own rollback, which no run here tried.
