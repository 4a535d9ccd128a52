Protocol models
===============

The alignment protocol between the scheduler and the four partitions, and the
request pipeline that reads the staging words which that protocol loads, are
checked with two explicit-state Murphi models in ``model/``. They were written
from the specification before the RTL and are run by ``make model``. The models
are small on purpose, at the smallest size at which requests collide, and each
finding below is also a testbench case.

Running the models
------------------

``make model`` compiles each model with Rumur (Debian package ``rumur``,
version 2025.02.02-1), builds the generated C with ``gcc -O2 -mcx16``, and runs
it on two threads with a limit of 300 s. Output goes to ``build/model/``. A run
fails when the model reports an error, when it does not finish in time, or when
Rumur is not installed. The target is not part of CI.

Some runs are variants of a model with one or more constants changed. A variant
that names an error is a counterexample kept as a regression: it passes only
when the model still reports that error, so that the check itself is known to
work.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - constants changed
     - expected result
   * - alignment
     - none (STAGE_DEPTH 1)
     - no error
   * - alignment-depth2
     - STAGE_DEPTH 2, BUFFER 10, WINDOW 7, DELAY_MAX 8
     - no error
   * - alignment-preset
     - PRESET_EVENTS, CHECK_PROGRESS false
     - no error
   * - alignment-over-at-run
     - OVER_CHECK_BEFORE_RUN false
     - group enters RUN at LEAD_LIMIT
   * - alignment-preset-locked
     - PRESET_EVENTS, PRESET_REPORTS_UNLOCKED false
     - read of a word that the member has not written
   * - pipeline
     - none
     - no error
   * - pipeline-read-register
     - READ_REGISTER true
     - request finds its staging word not loaded

Alignment model
---------------

``alignment.m`` holds two partitions of two members, so that the status of
each partition is a minimum or maximum over members and the scheduler combines
two partitions. Member 0 of partition 0 gives the reference word. All positions
are counted in 32-bit words. The buffer holds 8 words, the position modulus is
8 buffer lengths, and the delay window is 6 words. LEAD_LIMIT follows the
specification's formula, BUFFER - (STAGE_DEPTH + WRITE_QUEUE + 1) words, with a
write queue of one word per member.

The model contains the write side (member write positions, start words, commit
words and the SRAM write after the write queue), each member's buffer and
staging words, the partition status (stat_locked, stat_commit_min,
stat_start_max, stat_over, stat_ready and stat_ref_word, all relative to the
partition's req_column and saturated to the window), and the scheduler with its
states IDLE, ALIGN step A, ALIGN step B, the commit wait, LOAD and RUN. The
scheduler stops on loss of lock at any time and on stat_over in RUN, and
returns to step A on a delay fault.

Status reaches the scheduler as a message with latency. The scheduler acts on
its last received status, which can be up to four requests (one word of
column) and one line word old. A rule that waits for the status of a new
command waits for a status message sent after that command, which stands for
the specification's 8-cycle wait. The scheduler's control steps take place
before the next line word, because they take a few cycles and a member word
takes about 22. A message that the receiver does not expect is an error: a
request at a partition that is not in RUN or not loaded, a request for a
column out of order, and a staging slot that does not hold the requested word.

Checks:

* Data: every word that LOAD or a refill reads was written in the member's
  current lock, is committed, and still holds that word number in the buffer.
  Every request finds its word in staging.
* Order: each member is read at consecutive columns from the aligned column
  on, in SQ order.
* Ownership: an SRAM write that replaces a buffer word that the reader still
  needs happens only while the partition raises stat_over.
* Window: no member with a position outside the window is in a group in RUN.
  The group never enters RUN with a member at or above LEAD_LIMIT.
* Deadlock and progress: no state is stuck, and from every reachable state a
  state is reachable in which the group is in RUN and has read two columns,
  whenever the delays are legal.

Decisions taken in writing it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request reads a whole word of one member, which ends the word. Every member
therefore moves one word per four requests, far faster than the one byte per
request of the design, so the column can pass one word boundary during the
status latency just as in the design.

Commands reach the partitions at once. The partition request register is folded
into the status latency. LOAD reads all staging words in one step, and a refill
read takes place in the step of its request. Both are the earliest moments at
which these reads can take place, which is the worst case for the held-word
rule. The pipeline model covers their timing.

Each member has a constant delay. A run starts from one of two delay values
per member, which places the slowest member, the fastest member and the
reference member in every arrangement. Delays are taken relative to the least
delayed member. Words are renumbered after every line word so that the line
stays at word 0, and buffer and staging rotate with them. A start word older
than DELAY_MAX + WRITE_QUEUE + 2 words is held at that age, which changes no
decision of the scheduler.

A member leaves lock or takes a preset only when every member is locked and
every start word is old, so one member at a time is out of lock. It locks again
only while the group is stopped, because acquisition takes several frames. On
loss of lock or a preset its buffer is marked unknown, and reads of it are not
checked until the stop arrives, since the open frame then ends with an error.
Presets go to the last member of partition 1 only, at a moment when its write
queue is empty. Across the runs that member is the late one, the early one or
equal to the others, and its first H4 after the preset comes after the
scheduler has acted on the status of the preset.

The relative status fields are held constant while the group is stopped,
because the scheduler does not read them in IDLE.

Delays are legal when the differential delay plus STAGE_DEPTH + 2 words is
below LEAD_LIMIT. The fastest member gains STAGE_DEPTH + 1 words while the
slowest member commits the words that LOAD needs, and one more word covers the
status latency.

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~~

Left out are SQ faults and the SQ map, which take the same stop path as loss of
lock, CONTROL.enable, delay changes of a locked member, line resets, presets
with a wrong MFI, and members that lock at a part word. Two members out of
lock at the same time are not explored. With STAGE_DEPTH 2 the buffer grows to
10 words so that a legal delay exists. The run with presets checks every
safety property but not progress, because proving progress over its states
takes longer than five minutes. Progress after a preset is therefore not
checked.

Pipeline model
--------------

``pipeline.m`` follows one macro at STAGE_DEPTH 1 cycle by cycle, which is one
rule firing per core cycle. The macro holds four members, which is where
requests collide: one request can end the words of all four, and their refill
reads then use the single port in four consecutive cycles. The model contains
the scheduler's request register and credit check (requests in flight plus
destuffer queue entries below 8), the partition request register, decode and
byte select, the partition output register, the two crossbar registers, the
destuffer queue of 8 words, the staging word of each member, the refill queue
(oldest first, at most 4 pending) with the direct path at depth 1, the port
arbiter (reads before writes), and the write queue of 4 words. A refill read
is presented to the SRAM in the cycle of its decode, and its data goes straight
into the staging register at the next edge, so it can be selected two cycles
after the read.

Request r covers group bytes 12r to 12r + 11, and the request index repeats
after 64 requests. The four members take SQs from a first lane of 0 to 11 with
a gap of 1, 2, 3, 4 or 16. In each cycle the scheduler may or may not issue,
which stands for the held-word rule, the destuffer may or may not take a word,
which stands for backpressure, and a write may arrive when the last one came at
least 5 cycles earlier.

Checks:

* Data: every byte select finds its staging word loaded.
* A refill never replaces a staging word that is still unread.
* Order and loss: requests reach the destuffer queue in issue order, each
  exactly once, and the queue is never full when one arrives. Every stage
  moves on each cycle, so each request reaches the queue 5 cycles after
  issue, inside the 6-cycle limit.
* The refill queue and the write queue never overflow.
* Progress: from every state a request can still reach the destuffer queue.

The model leaves out depths 2 and 3, the LOAD reads, the other three macros and
partitions (they only add lanes that are returned by other units), the data
values, and commit words (the held-word rule is covered by the alignment
model).

Results
-------

.. list-table:: Model results (make model, two threads)
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - alignment
     - 3,490,882
     - 153 s
     - no error
   * - alignment-depth2
     - 3,971,272
     - 162 s
     - no error
   * - alignment-preset
     - 3,609,977
     - 103 s
     - no error
   * - alignment-over-at-run
     -
     - 12 s
     - counterexample reproduced
   * - alignment-preset-locked
     -
     - 9 s
     - counterexample reproduced
   * - pipeline
     - 4,113,432
     - 80 s
     - no error
   * - pipeline-read-register
     -
     - 8 s
     - counterexample reproduced

The times were taken on a shared machine under load and include the progress
proof where one is checked.

Findings
--------

Delay just under LEAD_LIMIT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A member's lead is checked at ALIGN step B against the aligned column W0, but the
group then waits until the slowest member commits word W0 + STAGE_DEPTH. The
fastest member writes on during that wait, so its lead grows by up to
4 (STAGE_DEPTH + 1) bytes plus the words in its write queue. A group whose lead
at step B lies just under LEAD_LIMIT passes step B, loads, and enters RUN with
a lead at or over LEAD_LIMIT. The first RUN status then stops it with an
overrun, it realigns, and the same happens again. ALARM.overrun is set and
GROUP_STOPS counts on every pass, where a delay alarm with the group held out
of RUN is expected. At STAGE_DEPTH 2 this affects differential delays of about
980 to 995 bytes, above the 899 bytes of 48 us, so a legal delay is not
affected. The model found it with a differential delay of 3 words at
STAGE_DEPTH 1 (lead limit 5 words).

The model checks this fix: the scheduler also stops on stat_over during the
commit wait and in LOAD, sets ALARM.delay, counts no stop and returns to
step A, and outside RUN a partition raises stat_over one word (4 bytes) below
LEAD_LIMIT, so that a lead that grows during the status latency is caught
before RUN.

Testbench case: at STAGE_DEPTH 2, give one member a differential delay of
990 bytes with all members locked. The group must never enter RUN, ALARM.delay
must be set, and GROUP_STOPS must stay at 0.

Status of a member after a preset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preset puts the member in LOCK at once, but its write position is only set at
the next H4. The specification does not say what the member reports in
between. It counts as locked in stat_locked, and it has no commit or start word
to report. In the counterexample a preset is written during ALIGN step A. Step B
computes W0 without the member. At its first H4 the member takes a start word
at or after W0, and LOAD then reads buffer words that it has not written in
this lock, with no alarm. A preset in RUN fails the same way, because the
member's start and commit words jump while stat_locked stays high, and words
that were never written in this lock are read.

The model checks this fix: from a preset until its first H4, the member reports
unlocked (stat_locked low, without setting its LOM sticky bit), so the group
stops or stays in IDLE, and it realigns once the member has a position.

Testbench case: write PRESET with bit 31 set for a locked member while the
group is in ALIGN, and again while it is in RUN. The group must stop (in RUN
with GROUP_STOPS counting and the open frame closed with tuser), realign after
the member's next H4, and deliver no packet without error that holds bytes of
the wrong pass.

Direct refill path at depth 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model holds with the direct path. With one register between
A_DOUT and staging at STAGE_DEPTH 1, the fourth member of a macro whose four
members end their words in one request is read again before its refill is
loaded. The margin of the direct path is therefore zero cycles, and the
specification's rule that A_DOUT goes straight into staging at depth 1 must be
kept.

Testbench case: at STAGE_DEPTH 1, give the four members of one macro
consecutive SQs (for example members 0, 4, 8 and 12 of partition 0 with SQ 0
to 3), run at full rate with no backpressure, and check every byte.

Load reads
~~~~~~~~~~

On entry to LOAD each macro reads 4 STAGE_DEPTH words, which is 8 or 12 at
depth 2 and 3, more than the 4 pending reads of the refill queue. The
specification settles this with a load sequencer of its own, outside the
refill queue (VCATRX specification, Load). The models do not cover LOAD
timing. The pipeline model follows STAGE_DEPTH 1 only, and the refill timing
at STAGE_DEPTH 2, at which the design runs, is checked by the testbench and the
rate check alone.
