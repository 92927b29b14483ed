========================================
Reference model and de-stuffer agreement
========================================

The long agreement run passed. One million frames went through the reference model, and the
independent de-stuffer, working on the model's scrambled line words, gave the model's own line
frames back, line for line. Every decoded frame equalled its input frame, and aborted frames
matched up to their abort point.

Run
===

The command was run from the top of the working tree on 2026-12-21, 07:49 to 07:56 UTC::

    POS_LONG=1 python3 -m pytest -q -s tests/test_agreement.py -k long

The test first runs ``make -C model``, then writes the frames (seed 23) and runs
``posmodel frames`` and ``posmodel line --train 1024 --gap 3 --seed 7``. The line therefore starts
with 1,024 training words and puts 0 to 3 random extra flags behind each frame. The words are then
decoded with ``tools/destuff.py``. Both comparisons stream the files, and the test fails on the
first difference, on a count mismatch, or on any ``fcs`` or ``short`` frame.

The tree was uncommitted. HEAD was ``3d9ecc1`` and ``model/`` was clean at that commit (last
changed in ``409f630``). ``tools/destuff.py``, ``tools/linkgen.py``, ``tools/poslib/`` and
``tests/test_agreement.py`` were untracked files. Their SHA-256 sums, and the binary's, were taken
just before the run.

=============================  ====================================================================
File                           SHA-256
=============================  ====================================================================
``tools/destuff.py``           ``faf72ff795a40b501c9c443f595371847bf4192de86f70f381ecc889df046c79``
``tools/linkgen.py``           ``5566a528957bd268b81e7b73a0312659a4fc1aa25ba7124f17799bd266110757``
``tools/poslib/crc.py``        ``716df3bcfab9d5917f06763229a51bc83009e548797b431dd435b2a2aeb5fdf2``
``tools/poslib/formats.py``    ``585f4291726e6f8b770d12027fe24d650911ccefab801049bfe2a880744da9ee``
``tests/test_agreement.py``    ``8d98a96ebbffdf90df483eea390866517545137a6b362e5bf2f80560d2f0264e``
``build/model/posmodel``       ``40dab21418e1193e33ed43a46a8fea2a5ce3332c04084356747128ca1eb8127e``
=============================  ====================================================================

Traffic
=======

==================================  ==============
Frames                              Count
==================================  ==============
mixed lengths (4 to 9,216)          681,802
all-escape, mixed lengths           61,203
all-escape jumbo (9,216)            3,914
shortest (4), back-to-back bursts   253,081
total                               1,000,000
of which aborted (``abort=N``)      2,064
==================================  ==============

The mixed frames carry 5 % of 0x7E and 0x7D octets. The shortest frames come in bursts of 1 to
32 and the aborts are on randomly chosen frames at a random payload octet.

==========================  ===================
Quantity                    Value
==========================  ===================
payload octets              909,801,324
line words                  66,750,890
line octets                 1,068,014,240
training words              1,024
==========================  ===================

Result
======

The de-stuffer's summary line was::

    words 66750890 training 1024 flags 2503170 frames ok 997936 abort 2064 fcs 0 short 0

===========================================  ============
Check                                        Result
===========================================  ============
line frames compared with the model          1,000,000, all equal
decoded frames compared with the input       1,000,000, all equal
``fcs`` or ``short`` frames                  0
===========================================  ============

==========================================  ==========
Step                                        Time (s)
==========================================  ==========
writing the frames                          17.8
``posmodel frames`` and ``posmodel line``   105.6
``destuff.py``                              96.6
both comparisons                            229.1
total                                       449.1
==========================================  ==========

Not covered
===========

The run uses the model's line alone, with no underrun, tx reset or training in the middle of a
frame, because the model does not make them. The de-stuffer's handling of those cases is covered
by the hand-made cases in ``tests/cases/destuff/`` and by the unit tests. FCS-16 traffic and a line
without the scrambler are compared only in the quick runs (2,000 frames each).

Run with the new egress training words
======================================

The same command was run again on a clean tree at commit 77a0351, where the model sends the egress
training words of the interface manual (Egress link framing) and the de-stuffer looks for them.
The frames are those above. The line differs in its 1,024 training words and, through the
scrambler state that they feed, in every scrambled word after them. The de-stuffer's summary line
is unchanged::

    words 66750890 training 1024 flags 2503170 frames ok 997936 abort 2064 fcs 0 short 0

All 1,000,000 line frames and decoded frames compared equal, in 429.2 s. The training words count
as 1,024 again, so none of the 66,750,890 scrambled line words after training was taken for one.

FCS-16 and mixed modes
======================

The de-stuffer now reads the FCS mode of every frame from its octets. A frame is ``ok`` when it
leaves the FCS-32 residue, otherwise ``ok16`` when it leaves the FCS-16 residue 0xF0B8, otherwise
``fcs``, and the ``short`` and ``abort`` rules are unchanged. The model writes ``ok16`` for its FCS-16
frames. The link generator marks a share of the frames for FCS-16 with a random generator of its
own, so a seed gives the same frames whatever the share. Two more long runs were made on a clean
tree at commit e4cc2c7, from 00:54 to 01:00 UTC on 2026-12-22, side by side on one core each::

    POS_LONG=1 python3 -m pytest -q -s -p no:cacheprovider tests/test_agreement.py \
        -k "test_agreement_long and long_fcs16"
    POS_LONG=1 python3 -m pytest -q -s -p no:cacheprovider tests/test_agreement.py \
        -k "test_agreement_long and long_mixed"

The first marks every frame for FCS-16 (seed 29), the second each frame with probability 0.5
(seed 31). Both use the traffic mix and the line options of the first run
(``--train 1024 --gap 3 --seed 7``), and the test writes its figures to
``build/tools/agreement_long_fcs16.json`` and ``build/tools/agreement_long_mixed.json``. An aborted
frame shows no FCS mode on the line, so the decoded frames are compared with the input without
the ``fcs16`` field for aborted frames. The test also expects ``ok`` for an FCS-16 frame whose
octets happen to leave the FCS-32 residue as well. No frame of either run did.

==================================  ============  ============
Frames                              FCS-16        mixed
==================================  ============  ============
mixed lengths (4 to 9,216)          683,619       682,099
all-escape, mixed lengths           61,060        60,677
all-escape jumbo (9,216)            3,758         3,710
shortest (4), back-to-back bursts   251,563       253,514
total                               1,000,000     1,000,000
of which aborted (``abort=N``)      1,976         2,030
of which marked ``fcs16``           1,000,000     500,099
payload octets                      910,560,147   912,611,773
line words                          66,633,376    66,664,658
==================================  ============  ============

The de-stuffer's summary lines were::

    words 66633376 training 1024 flags 2503083 frames ok 0 ok16 998024 abort 1976 fcs 0 short 0
    words 66664658 training 1024 flags 2503129 frames ok 498873 ok16 499097 abort 2030 fcs 0 short 0

===========================================  ======================  ======================
Check                                        FCS-16                  mixed
===========================================  ======================  ======================
line frames compared with the model          1,000,000, all equal    1,000,000, all equal
decoded frames compared with the input       1,000,000, all equal    1,000,000, all equal
``ok16`` frames                              998,024                 499,097
``fcs`` or ``short`` frames                  0                       0
total time                                   345.1 s                 337.6 s
===========================================  ======================  ======================

The mixed run's 499,097 ``ok16`` frames are its 500,099 FCS-16 frames less the 1,002 of them
that were aborted, a count taken again from the same seed after the run. As in the first run, the
line has no underrun, tx reset or training inside a frame. The quick runs in CI compare 2,000
FCS-16 frames and 3,000 frames in mixed modes.

The FCS-32 run of seed 23 was repeated with the new de-stuffer at commit defb134, whose model and
tools are those of e4cc2c7 (``-k "test_agreement_long and long-"``, 01:06 to 01:12 UTC). The
frames and the line are those of the run with the new egress training words, and the summary line
differs only in the new count::

    words 66750890 training 1024 flags 2503170 frames ok 997936 ok16 0 abort 2064 fcs 0 short 0

All 1,000,000 line frames and decoded frames compared equal, in 335.7 s.
