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
* If its line is renamed, moved or rewritten, the same fault follows the line.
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
output in ``check.log``.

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
side and ``--keep`` keeps each faulty copy.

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
``pos_rx_lane_align``, the other two modules of ``pos_rx_lane.sv``.

The register block rows name four top-level scenarios that write and read registers:
``dr10_lead_floor`` writes ``LEAD`` below its floor and reads it back, ``rx_reset`` and
``tx_reset`` write and read ``SOFT_RESET`` and read ``ID`` and ``LEAD`` in the first transaction
after the release, and every scenario reads its counters at the end. Note that the top-level runner
compares the counters with the traffic only in a scenario without events, and every run logs a
power-on event, so none of these counter values is checked (see Results). The expression also takes
in every test file whose name begins with ``test_unit_regs``, which includes the register map test
added for the rows that the scenarios missed, and will include the register block's own unit test
when it lands.

``tools/check_flow.py`` reads every ``nextpnr-ecp5`` command in the Makefile and ``flow/*.sh``,
with continued lines joined and simple variables resolved. Every command must give ``--85k``,
``--package CABGA756`` and ``--speed 8`` exactly once and no ``--lpf-allow-unconstrained``, and
every command that is not ``--out-of-context`` must read ``constraints/camelback_pos.lpf``. At
least one such command must be in the Makefile and one in the flow scripts. It returns 1 on a
violation and 2 when a file is missing or a command cannot be parsed.
