==================
Full-length rates
==================

The full-length runs put each kind of traffic through the whole design in Verilator, at the
ingress link's full rate and with a backlog in the buffer, and compare every frame on the egress
lanes, de-stuffed by ``tools/destuff.py``, with the reference model. On release 1.0 every run
passes: every frame whole and bit-exact, no underrun, no idle octet between two frames while the
second is in the buffer, and a worst first-octet latency of 1,130 ns against the 2 µs budget. The
first runs, further below, had idle gaps in four runs and a worst latency of 900 ns at the lead of
that time.

Release 1.0
===========

On commit aa4f63d, from a clean clone with an empty build folder, ``make long`` passed all 69
selected tests in 14 min 56 s (runs/release.rst), on a machine shared with place and route.

=================  ===========  =========  ========  ===========  ===============
Run                Frames       Whole      Underrun  Idle gaps    Latency, worst
=================  ===========  =========  ========  ===========  ===============
long_backlog       20,252       20,252     0         0 of 3,281   1,067 ns
long_after_stop    365          365        0         0 of 363     1,067 ns
long_all_escape    6,040        6,040      0         0 of 6,009   1,130 ns
long_shortest      70,320       70,320     0         0 of 70,212  1,067 ns
long_jumbo         1,270        1,270      0         0 of 1,255   1,073 ns
long_mixed         12,400       12,400     0         0 of 12,300  1,085 ns
=================  ===========  =========  ========  ===========  ===============

``long_after_stop`` spent at most 4,061 words after stop. ``long_dr5_pulls`` passed with 11 of 18
frames whole, 6 aborted and 1 dropped, aborts 285 to 543 ns after the last rx edge. The 61 abort
sweep cuts outside CI passed, worst 557 ns. The sections below give the earlier runs.

Run
===

The runs were made on 2026-12-21 from a clean clone of commit ``d03d26a``, whose RTL is that of
``3f9eefe``, with::

    make long

which runs ``POS_LONG=1 POS_TB_PARALLEL=2 POS_TB_JOBS=2 python3 -m pytest -q -p no:cacheprovider
-rxX tests/test_top.py -k long``, two simulations side by side. The session took 14 min 34 s and
ended with 2 passed and 5 expected failures, one of them ``long_dr5_pulls``, which is a pulled
clock run and not part of this record. The clocks are those of the CI scenarios: rx 40 ppm
fast, reference 60 ppm slow, oscillator 25 ppm fast, lanes skewed by 0 to 1,665 ps. Earlier
sessions on ``b3242ee``, before the expected failures were listed, and on ``97248f4`` gave the
same figures for every run, apart from the wall times.

Results
=======

=================  =======  ========  ===========  ============  ==========  =====
Run                Frames   Line      Stop         Backlog gaps  Worst       Wall
                   whole    time      episodes                   latency     time
=================  =======  ========  ===========  ============  ==========  =====
long_all_escape    6,040    12.58 ms  38           1 of 6,009    861 ns      309 s
long_shortest      70,320   5.37 ms   0            5 of 70,182   854 ns      119 s
long_jumbo         1,270    10.93 ms  10           0 of 1,253    857 ns      330 s
long_mixed         12,400   18.66 ms  33           1 of 12,300   900 ns      465 s
long_backlog       20,252   1.77 ms   0            1 of 3,274    854 ns      40 s
long_after_stop    365      0.81 ms   1            0 of 363      854 ns      18 s
=================  =======  ========  ===========  ============  ==========  =====

Line time is the simulated time from power-on to the end of the run. A stop episode is a rise of
``stop_p`` in traffic, from the buffer passing the stop threshold. Backlog gaps counts the
frame pairs, of those checked, in which the second frame had reached the ingress pins 2 µs before
the first left the line and yet the two did not share one flag. The latency is taken over the
frames that arrived on an idle line (30, 23, 4, 95, 1 and 1 frames). ``UNDERRUNS`` read 0 at the
end of every run, and ``FRAMES_SENT`` equalled the frames whole.

``long_after_stop`` saw the source spend 3,526 words after stop in one episode, against a floor
of 3,501 (4,096 less a jumbo frame), and ``long_shortest`` ran its sequence numbers across the
wrap at 65,536. Every run reported a jumbo payload rate on the ingress link of 1,161.7 MB/s,
against 1,161.6 MB/s for 595 words a frame at the nominal clock (the rx clock was 40 ppm fast).

Gaps
====

The first error of each failing run reads::

    top long_all_escape: ... backlog gaps 1 of 6009 ... line idle for 12 octets between frames 6009 and 6010 with a backlog
    top long_shortest: ... backlog gaps 5 of 70182 ... line idle for 13 octets between frames 70265 and 70266 with a backlog
    top long_mixed: ... backlog gaps 1 of 12300 ... line idle for 3 octets between frames 12304 and 12305 with a backlog
    top long_backlog: ... backlog gaps 1 of 3274 ... line idle for 8 octets between frames 3073 and 3074 with a backlog

In ``long_all_escape`` frame 6010 (321 octets) reached the pins 20 µs after frame 6009, and its
last word had arrived more than 2 µs before frame 6009 left the line, yet 12 idle octets went
between them.
The gaps of ``long_shortest`` fall among the last 60 frames of the backlog, as it drained. Every
gap is shorter than one line word, no frame was damaged and nothing underran. They are of the
kind already listed as known issues for ``all_escape`` and ``long_backlog``, put down there to
the packer filling a frame's last word with flags while the next frame is still being fetched. The
cause of these four was not traced further. The runs stay as expected failures with these
figures until that flush is fixed.

Run on commit 3b77dc5
=====================

``make long`` was run again on commit 3b77dc5, after the packer's fill rule changed (the packer
fills a frame's last word only when nothing is issued after it and fewer than 512 octets of credit
are in use) and the core's read path and parse grew by four cycles. The session took 14 min 56 s
with two simulations side by side on a loaded machine.

=================  =======  ========  ============  ==========  =====  ==========================
Run                Frames   Line      Backlog gaps  Worst       Wall   Result
                   whole    time                    latency     time
=================  =======  ========  ============  ==========  =====  ==========================
long_all_escape    6,040    12.59 ms  1 of 6,009    901 ns      297 s  expected failure
long_shortest      70,320   5.37 ms   0 of 70,182   854 ns      152 s  passed
long_jumbo         1,270    10.94 ms  0 of 1,253    857 ns      292 s  passed
long_mixed         12,400   18.67 ms  0 of 12,300   1,008 ns    471 s  passed
long_backlog       20,252   1.77 ms   0 of 3,274    854 ns      63 s   passed
long_after_stop    365      0.82 ms   0 of 363      854 ns      25 s   passed
=================  =======  ========  ============  ==========  =====  ==========================

No run counted an underrun and every frame was whole and bit-exact. ``long_shortest`` and
``long_mixed`` passed, so they are no longer expected failures. ``long_all_escape`` still shows
its one gap of 12 octets between frames 6009 and 6010. Frame 6010 was the last frame in the buffer
and had been stored for more than 2 µs. The writer keeps the last partial word of the buffer until
the scheduler waits on it, and the frame counts as closed only when that word is written and read,
so the start of the last frame of a backlog can come after the line has run out of the frame before
it. This cause was found by reading the writer's pad rule against the run, not by a trace, and the
run stays an expected failure. The worst first-octet latency, 1,008 ns in ``long_mixed``, is
inside the 2 µs requirement. ``long_dr5_pulls`` passed in the same session.

Run on commit 555d755
=====================

``make long`` on commit 555d755, with the cut-through lead at its new default of 44 words, took
16 min 40 s on a loaded machine.

=================  =======  ============  ==========  =====  ==========================
Run                Frames   Backlog gaps  Worst       Wall   Result
                   whole                  latency     time
=================  =======  ============  ==========  =====  ==========================
long_all_escape    6,040    1 of 6,009    1,130 ns    324 s  expected failure
long_shortest      70,320   0 of 70,212   1,067 ns    154 s  passed
long_jumbo         1,270    0 of 1,255    1,073 ns    293 s  passed
long_mixed         12,400   0 of 12,300   1,085 ns    556 s  passed
long_backlog       20,252   0 of 3,281    1,067 ns    62 s   passed
long_after_stop    365      0 of 363      1,067 ns    25 s   failed, then passed
=================  =======  ============  ==========  =====  ==========================

No run counted an underrun and every frame was whole and bit-exact; ``long_dr5_pulls`` passed.
The worst first-octet latency grew by about 200 ns with the lead, to 1,130 ns against the 2 µs
requirement. ``long_after_stop`` failed its own check: the source had spent 3,469 words after stop
by the frames that started after it, under the 3,501 the check asks for. Stop had risen one frame
earlier than before, inside a jumbo frame, whose remaining 592 words the source also charges to
its allowance. The check now counts that remainder, and the run passed on commit 6bcf4a0 with
4,061 words spent. ``long_all_escape`` keeps its one gap of 12 octets.

Line gap before the last frame of a backlog
===========================================

The 12-octet gap of ``long_all_escape`` was traced on the RTL of commit 3e7c326, in a copy outside
the repository whose writer and scheduler printed their state in every core cycle from 11,926.5 to
11,928.4 µs of the run. Frame 6010 (321 octets, all escape) was the last frame of the backlog and
was shorter than the lead. It starts in word 11655, behind the end of frame 6009, and its last 15
octets stayed in the writer's partial word 11675 for 7.5 µs, because the scheduler was not waiting.

The scheduler's prefetch was held by its 22-word queue and reached the write pointer only when its
head was two words short of frame 6010. The writer padded word 11675 in the next cycle. Frame 6010
had not counted as closed when its first word was parsed, so its start (unit 1 of word 11655) waited
until the pad word had been written, read and parsed, 20 cycles. Meanwhile the octets in flight
fell from 748 to 468, under the packer's fill limit of 512, one cycle before the first word of
frame 6010 was issued. The packer filled the last word of frame 6009 with 12 flags, which the line
sent between the two frames. In the excerpt below, room is 768 less the octets in flight, the
head is the frame count and unit of the queue's head word, with c for a start that waits for its
frame to close, and closed and queued are the scheduler's counts of frames closed in the buffer and
ended in its queue::

          ns  fetch  wr_seen  rd_ptr  starved  pad  closed  head    start_ok  queued  room  issue
  11,927,137  11675    11675   11653        0    0    6010  6009/0       111    6010    58      1
  11,927,148  11675    11675   11653        1    1    6010  6009/0       111    6010    45      0
  11,927,181  11675    11675   11655        1    0    6010  6009/1c      101    6010    20      0
  11,927,192  11675    11676   11655        1    0    6011  6009/1c      101    6010    36      0
  11,927,204  11676    11676   11655        1    0    6011  6009/1c      101    6010    52      0
  11,927,381  11676    11676   11655        1    0    6011  6009/1c      101    6011   268      0
  11,927,392  11676    11676   11655        1    0    6011  6009/1c      111    6011   284      0
  11,927,404  11676    11676   11655        1    0    6011  6009/1c      111    6011   300      1

The writer now also pads its partial word when fewer than 32 unread words lie ahead of the first
word of the last frame stored (specification, Buffer writer). The change is in
``rtl/pos_writer.sv`` alone: the registers ``ahead`` (loaded with the fill at each stored prefix,
counted down with each read) and ``reader_near`` (bits 13 to 5 of ``ahead`` clear), and the term
``(sched_starved || reader_near)`` in the pad condition. Commit 1ea74c6 writes the test of 32 as a
test of those bits, the same logic, because the comparison was mapped to a carry chain and the
synthesized netlist then had a 10-level path in the scheduler. With it ``make depth`` gives 9.0 LUT
levels at the core's deepest endpoint (the egress FIFO write), as on commit 3e7c326, and 7.3 in the
writer against 9.0 before. The same run on commit 75be04e, with the
same prints, shows the pad of word 11675 at 11,926,392 ns, 756 ns earlier, when ``ahead`` fell to
31. Frame 6010 counts as closed when word 11655 is parsed, that word is one unit, and it is issued
at 11,927,192 ns, 33 ns after the word before it, with credit alone holding the issue as for the
words before::

          ns  fetch  wr_seen  rd_ptr  ahead  pad  closed  head    start_ok  queued  room  issue
  11,926,392  11647    11675   11626     31    1    6010  6006/0       111    6006    41      0
  11,926,437  11649    11676   11627     29    0    6011  6006/0       111    6006    25      0
  11,927,159  11675    11676   11654      2    0    6011  6009/0       111    6010    61      1
  11,927,192  11676    11676   11655      1    0    6011  6009/0       111    6010    65      1

=========================================  =================  =================
Check                                      Commit 3e7c326     Commit 75be04e
=========================================  =================  =================
``long_all_escape`` backlog gaps           1 of 6,009         0 of 6,009
line octets of frames 6009 and 6010        ends 14,302,003,   ends 14,302,003,
                                           starts 14,302,016  starts 14,302,004
``backlog_last_frame`` backlog gaps        3 of 9             0 of 9
last frame of 200 to 680 octets            20 of 26 runs      0 of 26 runs
                                           with a gap         with a gap
writer unit test ``dr3gap``, pad words     216, none while    218, none while
                                           the jumbo is sent  the jumbo is sent
=========================================  =================  =================

The ``backlog_last_frame`` figure on commit 3e7c326 and both sweeps were run outside the test suite
with the testbench and checks of ``tests/test_top.py``, on copies of the RTL whose added prints
were off. The sweep put one frame of 200 to 680 octets, in steps of 40, all escape or with 5 %
escapes, behind four all-escape jumbo frames. Before the change every frame of 320 octets or more
was preceded by a 12-octet gap, and after it none was.

Run on commit 75be04e
=====================

``make long`` on commit 75be04e took 17 min 58 s on a loaded machine and ended with 7 passed.

=================  =======  ============  ==========  =====
Run                Frames   Backlog gaps  Worst       Wall
                   whole                  latency     time
=================  =======  ============  ==========  =====
long_all_escape    6,040    0 of 6,009    1,130 ns    355 s
long_shortest      70,320   0 of 70,212   1,067 ns    168 s
long_jumbo         1,270    0 of 1,255    1,073 ns    379 s
long_mixed         12,400   0 of 12,300   1,085 ns    626 s
long_backlog       20,252   0 of 3,281    1,067 ns    46 s
long_after_stop    365      0 of 363      1,067 ns    21 s
=================  =======  ============  ==========  =====

No run counted an underrun and every frame was whole and bit-exact. ``long_after_stop`` saw the
source spend 4,061 words after stop, and ``long_dr5_pulls`` passed with aborts on the line 543 to
894 ns after the last rx edge. Apart from the gap of ``long_all_escape`` and the wall times, the
figures are those of commits 555d755 and 6bcf4a0.

``long_all_escape`` was run again alone on commit 34103fb, whose pad test is that of 1ea74c6, with
the same figures (0 gaps in 6,009 backlogged pairs, worst latency 1,130 ns) in 322 s. The other
full-length runs were not repeated on that commit.

Not checked
===========

* The runs last 1 to 19 ms of line time. ``long_shortest`` wraps the sequence number once, and
  in the three longest runs the buffer passes the stop threshold 10 to 38 times. Longer runs were
  not made.
* ``long_shortest`` never reached the stop threshold, so shortest frames were not run against
  stop and release.
* Only one set of clock offsets was run. The drifting clocks of ``dr4_idle_line`` and the lead
  floor of ``dr10_lead_floor`` were not run at full length.
