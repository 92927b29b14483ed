Planted faults
==============

CI plants known faults in copies of the design and its flow settings and fails unless the
project's own checks catch every one. The faults are listed in ``tests/mutants.csv``, a table
that ``tools/mutate.py draw`` writes and that is committed before any run. ``tools/mutate.py run``
copies the repository for each row to ``build/mutants/<id>/``, changes one line in the copy, runs
the row's check there and reports whether the check caught the fault. ``tests/test_mutants.py``
runs the rows marked for CI and fails unless each is caught. At least three rows are marked for
CI, at least one of them is in the constraints or the flow settings, and every design unit listed
under Checks has at least one active row marked for CI. ``make mutants`` runs every row outside CI,
``MUTANT_JOBS`` (2) checks at a time.

Each run works in a folder of its own, which ``tools/mutate.py run --work`` names under the
repository. ``make mutants`` uses ``build/mutants`` and the CI rows of ``tests/test_mutants.py`` use
``build/mutants_ci``, so ``make mutants`` and ``make ci`` can run at the same time in one checkout.
The folder names below are those of ``make mutants``.

Operators
---------

Every fault is one operator applied to one line. The list is fixed, and a line can be drawn only
if some operator applies to it.

======================  ======  =================================================================
Operator                Files   Change
======================  ======  =================================================================
``eq_ne``               RTL     ``==`` becomes ``!=`` or the reverse
``lt_ge``               RTL     ``<`` becomes ``>=`` or the reverse
``and_or``              RTL     ``&&`` becomes ``||`` or the reverse
``drop_not``            RTL     a logical ``!`` is removed
``literal_plus_one``    RTL     an integer literal is increased by one, keeping its width
``drop_plus_one``       RTL     a ``+ 1`` term (any width of the 1) is removed
``reset_value``         RTL     the value of a ``<=`` assignment is replaced by the constant that
                                the reset branch of the same ``always`` block assigns
``bit_index``           RTL     a constant bit index ``[n]`` becomes ``[n-1]``, or ``[1]`` for n = 0
``zero_constant``       RTL     a sized constant that is not zero, or ``'1``, becomes zero
``locate_other_bank``   LPF     a LOCATE moves to the nearest free pin of the same pad letter in
                                another bank, on the same side where there is one
``locate_b_pad``        LPF     the LOCATE of an LVDS port moves to the complement pin of its pair
``io_type``             LPF     LVDS becomes LVCMOS25, LVCMOS33 becomes LVCMOS25 and the reverse
``frequency_change``    LPF     a FREQUENCY value is halved
``frequency_delete``    LPF     a FREQUENCY statement is deleted
``device_flag``         flow    ``--85k`` becomes ``--45k``
``package_flag``        flow    ``--package CABGA756`` becomes ``--package CABGA381``
``speed_flag``          flow    ``--speed 8`` becomes ``--speed 6``
``drop_lpf``            flow    the ``--lpf`` argument is removed
======================  ======  =================================================================

RTL operators skip comment lines, the text of string literals and trailing comments.
``lt_ge``, ``literal_plus_one``, ``drop_plus_one``, ``reset_value`` and ``bit_index`` also skip
declarations (``logic``, ports, ``function`` headers and the like), and ``literal_plus_one`` and
``zero_constant`` skip literals inside brackets, so that widths are not changed. Flow operators
apply to the Makefile and to ``flow/*.sh``. The pin choices of the LPF operators are taken from the
Trellis package database that ``tools/check_lpf.py`` reads, and an operator that cannot read it
fails the draw or the run.

Drawing
-------

.. code-block:: sh

   tools/mutate.py draw --seed 1 --count 2 --files rtl/pos_classify.sv rtl/pos_expand.sv \
       rtl/pos_packer.sv --check tests/test_unit_stuffer.py::test_traffic [--ci]

The draw lists every line of the named files (globs are allowed) to which an operator applies,
leaving out lines that already have a row for the same file and text. It then picks ``--count``
of those lines, for each an operator among those that apply and for that operator one of its
changes on the line (``variant``), all from a generator seeded with ``--seed``. The same seed on the
same files and table gives the same rows. New rows are appended with the next free id, and the
rows already in the table are never rewritten. ``--ci`` marks the new rows for CI at the draw, so
the CI set is not chosen after the results are known.

A fault that the specification names in advance, rather than one drawn at random, is added with
``tools/mutate.py pick``, which takes the file, the line's text and the operator, still one of the
fixed list, and appends its row in the same way. It refuses a line that already has a row and an
operator that does not apply to the line. The five faults of the FCS-16 option (M069 to M073) were
picked so, before they were run: a wrong bit of the CRC-16 polynomial, a wrong initial value, the
scheduler reading another prefix bit than the stored mode, the classifier never seeing the
``fcs16`` field, and the writer taking an FCS-16 EOF without its complement. The operator list has
no operator that rewires the scheduler to the register, and that unit has no register input, so
reading prefix bit 13 instead of bit 14 stands in for it.

Table
-----

The first line of ``tests/mutants.csv`` names the generator. Each row has these columns.

============  =====================================================================================
Column        Contents
============  =====================================================================================
id            ``M`` and a number, never reused
file          path of the file under the repository root
line          line number at the draw, used only to break ties
text          the drawn line, stripped
before2-1     the two nearest non-blank lines above it, stripped
after1-2      the two nearest non-blank lines below it, stripped
operator      one of the operators above
variant       which of the operator's changes on the line was drawn, counted from the left
detail        that change, as text (for example ``== -> !=``)
check         pytest node id (``tests/...py`` or ``tests/...py::name``) or a command run in the copy
ci            ``yes`` for a row that CI runs
status        ``active``, ``equivalent`` or ``retired``
note          the draw seed, or the reason for a status other than active
============  =====================================================================================

The rules of the table:

* A row leaves the active set only if its faulty copy does not build or its logic is deleted, and
  it then stays in the table with status ``retired`` and the reason.
* If its line is renamed, moved or rewritten, the same fault follows the line. Where two copies
  of the drawn text have the same nearest neighbours, the copy with more of the row's neighbours
  within four lines is taken, and only then the one nearer the drawn line number. The first
  ``make mutants`` of release 1.1 took the wrong copy of M033 (the reset branch's
  ``e_eof_bad <= 1'b0``, which lines added above it had brought nearer) and missed it, which is
  why this rule was added.
* A fault shown to be equivalent to the design stays listed with status ``equivalent`` and the
  argument in its note, and another row is drawn in its place.
* Later draws only add rows.

``tools/mutate.py mark ID STATUS REASON`` sets the status of one row and appends the reason to its
note, and changes nothing else.
``tools/mutate.py show`` prints the change that each row would make to the current tree.

Finding the line again
----------------------

The run looks for a line whose stripped text equals ``text``. Among several it takes the one whose
neighbours agree best with the four neighbour columns, then the one nearest the recorded line. If
no line matches exactly, the line is taken as rewritten and the best similar line is used: either
its text is at least 90 % similar to ``text``, or it is at least 60 % similar and at least two
neighbours agree. A tie between two such lines is an error. If the file itself is gone, the exact
text is looked for in every file of the same kind, and a match counts only if a neighbour agrees.

On the line found, the operator must still apply. The recorded variant is used if its change
still reads as ``detail``, otherwise the first change that does, otherwise the change of the
recorded number or the last one. If the
operator no longer applies to the rewritten line, the row is an error, because the fault can no
longer follow it and someone must decide whether its logic was deleted. If no line is found at
all, the row is reported as retired with the reason, and must be marked so in the table.

Verdicts
--------

The run first copies the repository, without ``build``, ``.git`` and caches, to
``build/mutants/snapshot``, and every later copy is taken from that snapshot, so that files edited
during a run cannot mix in. Each changed file is first linted unmodified, and each check is run
once on an unmodified copy of its own (``build/mutants/baseline/``). The check's baseline runs side
by side with its rows, so that the longest check sets the wall time once and not twice. A fault
counts only against a check that passes on the unmodified tree, and ``baseline/checks.txt`` gives
each check's outcome and time.

For each row the run copies the snapshot to ``build/mutants/<id>/tree``, plants the fault, keeps
the change in ``mutant.diff`` and checks that the copy still builds (``verilator --lint-only`` of
the first module of the changed RTL file, with the other RTL files and the ECP5 primitive models of
``sim/ecp5`` as library files, ``sh -n`` of a script, ``make -n`` of the Makefile). Library files
are given one by one because a file may hold several modules, as ``pos_rx_lane.sv`` does, and a
model file is not named after its module. It then runs the check in the copy with its
output in ``check.log``. A pytest check of a faulty copy is run with ``-x``, so that it stops at
its first failing test, while the baseline runs every test of the check.

==========  ======================================================================================
Verdict     Meaning
==========  ======================================================================================
caught      the check failed: pytest returned 1, or the command returned 1 without a traceback
missed      the check passed
error       the fault could not be planted, the check could not run (any other exit status, a
            time-out, a missing tool) or it fails on the unmodified tree
retired     the line is gone or the faulty copy does not build
equivalent  listed as equivalent in the table, not run
==========  ======================================================================================

The run prints one line per row and ends with ``N passed, N failed``, where caught rows pass and
missed and error rows fail. Retired and equivalent rows are counted on a line of their own. The
exit status is 1 if any row is missed or in error, and 2 if the table cannot be read or no row is
selected. ``--ids`` selects rows, ``--ci`` the rows marked for CI, ``--jobs`` runs checks side by
side and ``--keep`` keeps each faulty copy. ``--no-baseline`` leaves out the baselines and says so
on the line before the count. CI uses it, because the suite that holds ``test_ci_faults_caught``
runs every test of those checks on the unmodified tree in the same run and fails if one of them
fails. ``make mutants`` keeps the baselines.

Checks
------

Each row names the check that must catch it, and a unit's rows share one check. The checks of the
design units are unit tests, except for the register block, which has no unit test of its own yet.

=========================  ========================================================================
Unit                       Check
=========================  ========================================================================
classifier to packer       ``tests/test_unit_stuffer.py::test_traffic``
scheduler, writer, buffer  ``... tests -k "test_unit_writer_sched and not lint and not checker"``
CRC slots                  ``... tests -k "test_unit_crc_slots and (test_verilator or test_icarus)"``
ingress lanes              ``... tests -k "test_unit_rx and (test_deskew or test_path)"``
deskew                     ``... tests -k "test_unit_rx and test_deskew"``
decoder                    ``... tests -k "test_unit_rx and test_decoder"``
clock monitor              ``... tests -k "test_unit_rx and test_monitor"``
egress FIFO, egress line   ``... tests -k "test_unit_tx and (test_verilator or test_icarus)"``
register block             ``... tests -k "test_unit_regs or (test_top and test_scenario and
                           (dr10_lead_floor or link_crc_error or rx_reset or tx_reset))"``
LPF                        ``python3 tools/check_lpf.py constraints/camelback_pos.lpf``
flow settings              ``python3 tools/check_flow.py``
=========================  ========================================================================

Here ``...`` stands for ``python3 -m pytest -q -p no:cacheprovider``. A keyword expression over the
whole ``tests`` folder is used instead of a file name because ``-k`` also matches the name of a
test's file. A later test file named after the unit's file (``test_unit_rx_deskew_realign.py``
joins ``test_unit_rx``) then joins the check of the rows already drawn, whose check column is never
rewritten. Lint runs, tests that plant their own faults and tests of a testbench's checker are left
out. A planted fault on a line that such a test looks for would fail it without any functional
check having caught the fault.

The ingress lane rows include the bit-level rx path bench, because ``pos_rx_lane`` itself, with its
DELAYF and IDDRX2F, is instantiated only there. The deskew bench covers ``pos_rx_train`` and
``pos_rx_lane_align``, the other two modules of ``pos_rx_lane.sv``, and the training retry test
is named ``test_deskew_training_retry`` so that the same expressions select it.

The register block rows name four top-level scenarios that write and read registers:
``dr10_lead_floor`` writes ``LEAD`` below its floor and reads it back, ``rx_reset`` and
``tx_reset`` write and read ``SOFT_RESET`` and read ``ID`` and ``LEAD`` in the first transaction
after the release, and every scenario reads its counters at the end. Note that of those counters
only ``UNDERRUNS``, ``OVERFLOW_DROPS`` and ``LENGTH_ERRORS`` are checked, against their limits (see
Results). The expression also takes
in every test file whose name begins with ``test_unit_regs``, which includes the register map test
added for the rows that the scenarios missed, and will include the register block's own unit test
when it lands.

``tools/check_flow.py`` reads every ``nextpnr-ecp5`` command in the Makefile and ``flow/*.sh``,
with continued lines joined and simple variables resolved. Every command must give ``--85k``,
``--package CABGA756`` and ``--speed 8`` exactly once and no ``--lpf-allow-unconstrained``, and
every command that is not ``--out-of-context`` must read ``constraints/camelback_pos.lpf``. At
least one such command must be in the Makefile and one in the flow scripts. It returns 1 on a
violation and 2 when a file is missing or a command cannot be parsed.

Results
-------

The rows of the scheduler, writer, buffer, CRC slots, rx units, egress units and register block
(M016 to M068) were drawn on the RTL of commit 248cf6c, which no later commit of these runs
changed, and run as below. Runs 1 and 2 used
``tools/mutate.py run --jobs 2 --ids ...`` on two cores, and the CI run and the full run are
described under CI time and Full run.

=====  =======  ====================  =============================================================
Run    Commit   Rows                  Outcome
=====  =======  ====================  =============================================================
1      248cf6c  M016 to M061          32 caught, 10 missed, 4 errors, 1,878 s
2      1d36f5d  14 rows after fixes   13 caught, 1 missed (M040, then shown equivalent), 1,206 s
CI     ad4cfbf  rows marked ci        15 caught, 2 equivalent, 936 s
full   2484325  every row             57 caught, 1 missed (M068), 9 equivalent, 1 retired, 3,423 s
3      846c7b6  M068                  caught, 144 s
CI     846c7b6  rows marked ci        15 caught, 2 equivalent, 1,002 s
full   aa4f63d  every row             58 caught, 9 equivalent, 1 retired, 1,150 s on four jobs
CI     aac7743  rows marked ci        15 caught, 2 equivalent, in ``build/mutants_ci``, within the
                                      test suite on two workers
full   16b0643  every row             58 caught, 9 equivalent, 1 retired, 2,187 s on two jobs in
                                      ``build/mutants``, on a machine shared with other runs
=====  =======  ====================  =============================================================

The runs on aac7743 and 16b0643 have the rx sequencer's soft reset input, and the rows of
``pos_rx_monitor`` (M023, M049, M050, M051) followed their lines through it and were caught. The
two runs were made one after the other, not at the same time.

The last full run is the one of release 1.0 (runs/release.rst), on the RTL with the abort at once,
the writer's early pad, the egress training words and the counter bank fixes. Each row followed its
line through those changes and was caught, among them M016 (scheduler), M017 (writer) and M018
(buffer), which a failing unit test had turned into errors in a trial of ``make ci`` before the header-only abort
was allowed in the unit test's frame model.

The four errors of run 1 (M020, M040 to M042) came from the tool's own build check, which could
not find the DELAYF model for ``pos_rx_lane.sv`` and rejected the unmodified file. The build check
now reads the models and the RTL files as library files (commit 6854f78).

Every row that a check missed, in any run, is listed here with its cause and what followed.

====  ==============  ==========================================  ========================================
Row   Unit            Fault and its effect                        Outcome
====  ==============  ==========================================  ========================================
M017  writer          frame-stored event set in reset, so         ``test_unit_writer_sched_events.py``
                      ``FRAMES_STORED`` counts one more after     compares the writer's and scheduler's
                      every core reset                            events with the frames that leave
M025  egress line     reset value of ``look_whole`` set           equivalent, M062 drawn
M062  egress line     idle value of ``train_left`` zeroed         equivalent, M063 drawn
M026  registers       ``FILL`` moved to address 0, so ``FILL``    ``test_unit_regs_map.py`` reads
                      reads 0 and an ``ID`` read takes a          every address and checks which reads
                      counter snapshot                            take a snapshot
M035  buffer          24 banks declared as 25                     equivalent, M064 drawn
M064  buffer          port read register set in reset             equivalent, M065 drawn
M045  deskew          realign ignored unless a lane FIFO          ``test_unit_rx_deskew_realign.py``
                      overflowed                                  slips a lane and pulses realign
M046  decoder         training watchdog never runs, so a          ``test_unit_rx_decoder_watchdog.py``
                      training that never succeeds never
                      restarts
M047  decoder         restart pulse at the rx reset release       same test, no restart before the
                                                                  watchdog expires
M051  clock monitor   previous toggle level leaves reset high,    ``test_unit_rx_monitor_count.py``,
                      so the clock is present after 15 toggles    15 toggles after a core reset
M059  registers       settings bundle sent at count 0, not 15     equivalent within the specification,
                                                                  M066 drawn
M060  registers       counter snapshot never taken, so every      ``test_unit_regs_map.py``
                      counter reads 0
M040  ingress lanes   scan sample set by a training restart       equivalent, M067 drawn
M067  ingress lanes   DELAYF move set in reset                    equivalent, M068 drawn
M068  ingress lanes   LOAD left in its first cycle, so a retry    ``test_unit_rx_train_retry.py``
                      of the training never loads the DELAYF      fails the first sweep and checks that
                      taps back to tap 0                          each sweep starts after a load
====  ==============  ==========================================  ========================================

M062, M064 and M067 were shown equivalent from the RTL and never run. The argument for each
equivalent row is in its note in the table. M059 is not cycle-identical to the design: it moves the
free-running 16-cycle resend of the settings bundle by one ``reg_clk`` cycle against the reg reset
release, which no port can tell apart because every receiver and the SPI host are asynchronous to
``reg_clk``. It was marked equivalent on that argument rather than caught by a test that would
have to fix the phase of the resend, which the specification leaves free.

M060 also showed that the top-level scenarios never compare a counter with the traffic. The
runner compares ``FRAMES_SENT``, ``ABORTS_SENT``, ``LINK_CRC_ERRORS`` and ``SEQUENCE_ERRORS`` with
it only when the result has no event, and the testbench logs a ``power_on`` event in every run, so
the comparison never runs. With every counter reading 0, the four scenarios of the register rows
passed. The condition now leaves out the ``power_on`` event (commit 3be1d69).

Full run
--------

The full run is ``make mutants`` on commit 2484325, held to two cores by ``taskset``, which ran
every row with two checks at a time in 3,423 s of wall time and 6,800 s of processor time. Its
verdicts are below. The one row it missed, M068, was caught by the training retry test in run 3.
The time of a row includes building its testbenches in the faulty copy.

=====  ============================  =================  ===  ==========  =====
Row    Line                          Operator           CI   Verdict     Time
=====  ============================  =================  ===  ==========  =====
M001   pos_classify.sv:359           reset_value        yes  caught      98 s
M002   pos_packer.sv:85              eq_ne              yes  caught      93 s
M003   camelback_pos.lpf:19          locate_other_bank  yes  caught      0 s
M004   flow/full.sh:13               speed_flag         yes  caught      0 s
M005   pos_expand.sv                 literal_plus_one   no   equivalent
M006   pos_expand.sv                 eq_ne              no   retired
M007   pos_classify.sv:73            lt_ge              no   caught      87 s
M008   pos_expand.sv:133             literal_plus_one   no   caught      81 s
M009   camelback_pos.lpf:104         locate_other_bank  no   caught      0 s
M010   camelback_pos.lpf:45          io_type            no   caught      0 s
M011   flow/ooc.sh:12                package_flag       no   caught      0 s
M012   Makefile:29                   device_flag        no   caught      0 s
M013   pos_expand.sv                 literal_plus_one   no   equivalent
M014   pos_expand.sv:107             reset_value        no   caught      91 s
M015   pos_expand.sv:131             literal_plus_one   no   caught      63 s
M016   pos_scheduler.sv:918          zero_constant      yes  caught      116 s
M017   pos_writer.sv:410             literal_plus_one   yes  caught      108 s
M018   pos_buffer.sv:54              literal_plus_one   yes  caught      141 s
M019   pos_crc_slots.sv:61           literal_plus_one   yes  caught      53 s
M020   pos_rx_lane.sv:164            eq_ne              yes  caught      242 s
M021   pos_rx_deskew.sv:127          drop_not           yes  caught      140 s
M022   pos_rx_decoder.sv:161         and_or             yes  caught      85 s
M023   pos_rx_monitor.sv:44          drop_plus_one      yes  caught      31 s
M024   pos_egress_fifo.sv:44         bit_index          yes  caught      109 s
M025   pos_egress_line.sv            literal_plus_one   yes  equivalent
M026   pos_regs.sv:45                zero_constant      yes  caught      151 s
M027   pos_scheduler.sv:47           drop_plus_one      no   caught      223 s
M028   pos_scheduler.sv:1005         bit_index          no   caught      227 s
M029   pos_scheduler.sv:261          literal_plus_one   no   caught      111 s
M030   pos_scheduler.sv:830          literal_plus_one   no   caught      122 s
M031   pos_writer.sv:149             and_or             no   caught      109 s
M032   pos_writer.sv:211             and_or             no   caught      107 s
M033   pos_writer.sv:183             literal_plus_one   no   caught      171 s
M034   pos_buffer.sv:56              eq_ne              no   caught      173 s
M035   pos_buffer.sv                 literal_plus_one   no   equivalent
M036   pos_buffer.sv:67              literal_plus_one   no   caught      154 s
M037   pos_crc_slots.sv:330          reset_value        no   caught      7 s
M038   pos_crc_slots.sv:224          reset_value        no   caught      8 s
M039   pos_crc_slots.sv:24           lt_ge              no   caught      47 s
M040   pos_rx_lane.sv                literal_plus_one   no   equivalent
M041   pos_rx_lane.sv:198            and_or             no   caught      248 s
M042   pos_rx_lane.sv:358            zero_constant      no   caught      271 s
M043   pos_rx_deskew.sv:120          literal_plus_one   no   caught      133 s
M044   pos_rx_deskew.sv:37           and_or             no   caught      146 s
M045   pos_rx_deskew.sv:34           and_or             no   caught      70 s
M046   pos_rx_decoder.sv:188         zero_constant      no   caught      86 s
M047   pos_rx_decoder.sv:178         literal_plus_one   no   caught      84 s
M048   pos_rx_decoder.sv:44          lt_ge              no   caught      74 s
M049   pos_rx_monitor.sv:106         lt_ge              no   caught      28 s
M050   pos_rx_monitor.sv:107         reset_value        no   caught      29 s
M051   pos_rx_monitor.sv:35          literal_plus_one   no   caught      30 s
M052   pos_egress_fifo.sv:147        reset_value        no   caught      71 s
M053   pos_egress_fifo.sv:173        and_or             no   caught      120 s
M054   pos_egress_fifo.sv:207        reset_value        no   caught      72 s
M055   pos_egress_line.sv:166        reset_value        no   caught      102 s
M056   pos_egress_line.sv:187        drop_not           no   caught      92 s
M057   pos_egress_line.sv:177        eq_ne              no   caught      100 s
M058   pos_regs.sv:139               literal_plus_one   no   caught      140 s
M059   pos_regs.sv                   zero_constant      no   equivalent
M060   pos_regs.sv:81                drop_not           no   caught      137 s
M061   pos_regs.sv:46                literal_plus_one   no   caught      143 s
M062   pos_egress_line.sv            zero_constant      yes  equivalent
M063   pos_egress_line.sv:128        and_or             yes  caught      99 s
M064   pos_buffer.sv                 literal_plus_one   no   equivalent
M065   pos_buffer.sv:97              drop_plus_one      no   caught      130 s
M066   pos_regs.sv:41                zero_constant      no   caught      130 s
M067   pos_rx_lane.sv                literal_plus_one   no   equivalent
M068   pos_rx_lane.sv:288            eq_ne              no   missed      211 s
=====  ============================  =================  ===  ==========  =====

CI time
-------

CI runs the 17 rows marked ``ci`` (15 active, 2 equivalent) in ``test_ci_faults_caught``. Two
runs of ``tools/mutate.py run --ci --jobs 3`` were measured, both held to two cores by
``taskset`` on a shared machine, so that the processor time and not the number of jobs set the
wall time.

==========  ==================================  =========  ===============  ===================
Commit      Baselines                           Wall time  Processor time   Longest single check
==========  ==================================  =========  ===============  ===================
ad4cfbf     all run before the rows             936 s      1,856 s          227 s (rx lanes)
846c7b6     each beside its rows                1,002 s    1,989 s          280 s (M020, rx lanes)
==========  ==================================  =========  ===============  ===================

The second run has the training retry test in the rx lane check, and the eleven baselines took
1,147 s of check time in it. The CI test runs six checks at a time (``POS_MUTANT_JOBS``), so on six
free workers the added wall time is bounded below by the processor time over six, about 330 s, and
by the longest check, which took 280 s here with three checks sharing two cores. The CI run
therefore adds about 5.5 minutes at best, slightly more than the 5 minutes aimed at. This was not
measured on six workers, because the runs here were held to two cores. The test's own time limit is
1,800 s.

Inside a whole ``make ci`` run the baselines doubled the longest check. On commit e4d8a7c the
register block's check (M026, 72 tests) passed its 900 s time-out in CI, and the test took 731 s
in a passing run of the same commit. CI now runs the rows with ``--no-baseline`` and each faulty
copy with ``-x``, and the test took 304 s inside ``make ci`` on commit 1808d98
(runs/reset_crossing_closure.rst). The whole table ran again with its baselines on commit 651db6a,
four checks at a time, in 25 min 39 s, and gave the verdicts of release 1.1: 63 caught, 9
equivalent and 1 retired.

CI rows after timing closure
----------------------------

The CI rows ran again in a CI run from a clean clone of commit be9dd1d, after the scheduler's and
the egress FIFO's timing changes, the lead change and the merge of the rows, and every active CI
row was caught. The full table was not run again on that commit.

Rows likely to need attention
-----------------------------

These rows are the most likely to lose their line or to become ambiguous when their units change.

* M016 changes the one-hot code of ``S_CLEAR``. A new state encoding deletes the line, and the row
  must then be retired.
* M018, M034, M036 and M065 sit in the bank selects, group copies and word multiplexer of the
  buffer, which are the registers that timing closure moves. A rewritten multiplexer tree is
  likely to leave M065 without its ``+1`` term.
* M024 is the gray decode ``b[5] = g[5];`` of the egress FIFO, a short line that a generated
  decoder would remove.
* M033 (``e_eof_bad <= 1'b0;``, two copies in ``pos_writer.sv``) and M068
  (``if (timer == 7'd3) begin``, two copies in ``pos_rx_lane.sv``) are found only by their
  neighbours, and a reordered reset branch or state can move them to the other copy.
* M017, M047 and M051 change a value in a reset branch among lines of the same shape, and follow
  their line only while its neighbours keep their text.
* The register rows pick up every test file whose name begins with ``test_unit_regs``. A planted
  fault test in such a file that looks for a line of ``pos_regs.sv`` would catch a row on that line
  without any functional check.
