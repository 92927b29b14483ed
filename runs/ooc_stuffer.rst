===================================
Stuffer, out-of-context timing runs
===================================

The stuffer (``pos_stuffer``: classifier, expansion and packer) and the packer alone meet the
120 MHz target on three seeds each. The last runs were made from the working tree on 2026-12-21
with the flow's own script::

    flow/ooc.sh pos_stuffer 120 build/stuffer/final_stuffer_sN N rtl/pos_pkg.sv \
        rtl/pos_classify.sv rtl/pos_expand.sv rtl/pos_packer.sv rtl/pos_stuffer.sv
    flow/ooc.sh pos_packer 120 build/stuffer/final_packer_sN N rtl/pos_pkg.sv rtl/pos_packer.sv

Results
=======

===============  ====  ============  ==========  ====  ==========
Unit             Seed  TRELLIS_COMB  TRELLIS_FF  EBR   Fmax (MHz)
===============  ====  ============  ==========  ====  ==========
``pos_stuffer``  1     13,317        4,220       0     128.8
``pos_stuffer``  2     13,317        4,220       0     130.5
``pos_stuffer``  3     13,317        4,220       0     130.5
``pos_packer``   1     5,816         972         0     141.3
``pos_packer``   2     5,816         972         0     137.4
``pos_packer``   3     5,816         972         0     138.7
===============  ====  ============  ==========  ====  ==========

The classifier, prefix sum and expansion take the difference, 7,501 TRELLIS_COMB, against the
customer's estimate of 8,500 LUTs. The packer takes 5,816 of the 10,500 estimated for flag
sharing, packer and scrambler. Flag sharing costs nothing in the packer, because the classifier
emits only closing flags. Yosys gives, per module, 767 LUT4 and 102 CCU2C for ``pos_classify``,
6,558 LUT4 and 102 CCU2C for ``pos_expand``, and 4,410 LUT4 and 412 CCU2C for ``pos_packer``.

The worst path of the stuffer, on seeds 1 and 2, is the rotation of the expansion output to the
ring tail: from ``expand.out_data`` through six LUT levels into ``packer.ring`` (7.66 ns at
seed 2, 1.48 ns logic and 6.19 ns routing). On seed 3 it is the ring write path from the tail
copies. The packer alone is limited by the write window, from ``tail`` through the step and stop
adders and the compare into the window registers (7.08 ns at seed 1, 2.62 ns logic and 4.45 ns
routing).

Cause and fix
=============

The first version missed by half. Its classifier found the first and second end with a running
chain over the 16 octets and then chose the tail FCS, sized the tails and summed the groups in one
cycle, 15.7 ns in all. The classifier now takes four stages. The ends are found with a reduction
over the lower octets, so each is a few LUT levels, and the prefix sum is a Kogge-Stone tree that
runs over the octet lengths only, with the tails added later as a shift per octet. The tail sizes
are registered before the shifts are formed, because the abort flags that select them drive
about a hundred loads and routed for 2.7 ns.

The routing stage then limited the stuffer. Comparing 7-bit positions inside the AND-OR network
left five LUT levels and long routes. The positions are now decoded one stage earlier into one
select per element and output octet (about 880 flip-flops), so that the routing stage is an
AND-OR only.

The packer's first write enable subtracted the tail from each ring index and compared the result
with the count, 8.2 ns. The window of the next word is now decoded one cycle ahead into two bits
per ring octet. The flush decision was also in that path, so the ring's partial state and an idle
input are registered, and the window is decoded for both the normal step and the jump to a word
boundary, with the flush selecting between them.

=====  ===================================================  ===========  ============
Step   Change                                               Stuffer, 1   Packer, 1
=====  ===================================================  ===========  ============
1      first version                                        63.7 MHz     121.8 MHz
2      classifier in three stages, window registers         114.6 MHz    119.0 MHz
3      predecoded positions, registered flush terms         96.8 MHz     122.7 MHz
4      classifier in four stages, window for both tails     119.2 MHz    141.3 MHz
5      one select per element and output octet              128.8 MHz    141.3 MHz
=====  ===================================================  ===========  ============

Step 3 lost ground because the shift per octet then took in the octet's own escape as well, one
more adder behind the tail sizes in the same stage. Step 5 changed only the expansion, so the packer figure is that of
step 4, which was run again with the final flow script.

Flush on a starved scheduler
============================

The flush condition now takes the scheduler's ``sched_starved`` on a one-bit input ``starved`` in
place of the 7-bit ``fifo_level`` compare, because a flush that waited for a low FIFO level let the
line underrun at the last word of isolated frames. Both units were run again on 2026-12-21 with
the same commands, outputs under ``build/stuffer2/``, on seeds 1 and 2 only.

===============  ====  ====================  ====================  ===========================
Unit             Seed  TRELLIS_COMB before   TRELLIS_COMB after    Fmax before, after (MHz)
===============  ====  ====================  ====================  ===========================
``pos_stuffer``  1     13,317                13,339                128.8, 133.3
``pos_stuffer``  2     13,317                13,339                130.5, 132.4
``pos_packer``   1     5,816                 5,806                 141.3, 143.1
``pos_packer``   2     5,816                 5,806                 137.4, 138.3
===============  ====  ====================  ====================  ===========================

TRELLIS_FF stays at 4,220 and 972, and no block RAM is used. The worst paths are the two known
ones. At seed 1 the stuffer is limited by the write window, from a tail copy through the step and
stop adders into a window register (7.50 ns, 2.77 ns logic and 4.73 ns routing), and at seed 2 by
the rotation into the ring (7.55 ns, 1.48 ns logic and 6.08 ns routing). The packer alone is
limited by the write window on both seeds (6.98 ns and 7.23 ns). The stuffer router finished in
187 s and 249 s.

Fill rule
=========

The packer's flush gave way to the fill rule of DR-51 (specification, Packer, Fill), which decides a
cycle ahead and lets the next cycle's octets start the word after the fill. The units were placed
again on commit 1fdd184 with the flow's own script, on a machine loaded with the full-size runs.

===============  ====  ============  ==========  ==========
Unit             Seed  TRELLIS_COMB  TRELLIS_FF  Fmax (MHz)
===============  ====  ============  ==========  ==========
``pos_stuffer``  1     13,625        4,297       118.4
``pos_stuffer``  2     13,625        4,297       122.5
``pos_packer``   1     5,462         1,005       137.6
``pos_packer``   2     5,462         1,005       138.1
===============  ====  ============  ==========  ==========

The packer alone is 344 LUT sites smaller than with the flush. The stuffer misses its 120 MHz
target at seed 1 by 1.6 MHz. Its worst path (8.44 ns) runs from the classifier's ``out_busy``
through the expansion's ``next_count`` into the fill decision, whose 6-bit sum of the held octets
and ``next_count`` is compared with 16, and from the decision into the tail copies and the write
window. The same comparison can be made on 4 bits (``next_count`` below 16 and its low bits at most
the complement of the held octets), which was not tried. Seed 3 was not run.

Not checked
===========

These runs time register-to-register paths inside the unit only. ``near``, ``fifo_rd_ptr`` and
``line_training`` come from registers outside it, and their paths into the fill decision are timed
only in the full design.
Routing was congested in the stuffer runs. At seed 1 the router needed 57,220 rip-up re-routes for
46,949 arcs and took 317 s, where the packer alone needed 5,619. The full design may
make this worse.
