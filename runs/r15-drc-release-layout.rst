r15: DRC over the whole die of release 1.1
==========================================

The stand-in DRC of r14 was cut off when its machine was lost. This run rebuilt the
layout from a clean checkout of commit 3e18891 with ``make final`` (9 minutes). The DEF
and the final netlist have the same MD5 as r14's (``3f476d02`` and ``f6aa1a75``), so every
window below is a window of the release layout. Sign-off's drc check then ran with its
own draw and with seeds 1 to 7, each in a folder of its own, and ``make drc-tally`` and
``make drc-rest`` followed.

Draws
-----

The seven seeds ran side by side with 2 jobs each (``make drc-draws``) and the own draw
beside them (``signoff run signoff/ttsw_slice_eco.toml --only drc --out build/signoff``).
The own draw was started with 1 job, stopped after two hours at 85 of its 137 windows and
run again with 14 jobs once the seeds had ended (19 minutes). Every draw passed with no
marker beyond the 16 rules that stock blocks break.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1137 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
           note: 108057 markers lie in 16 rules that stock blocks break too, and are not judged

   build/signoff: 137 clips on 137 grid cells, drc pass, 0 markers judged, 108057 in all
   build/drc-seed-7: 137 clips on 137 grid cells, drc pass, 0 markers judged, 106591 in all
   distinct grid cells over 8 draws: 470 of 682 (68.9%)
   windows in no draw: 212

The eight draws checked the same 470 windows as r14's, which shows that the draws repeat
on the same layout. The markers of the own draw, all in stock rules, were these:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Rule
     - Markers
   * - GATE.S.1
     - 72
     - M5.S.5
     - 393
   * - LIG.LISD.S.7
     - 84
     - V0.S.1
     - 42
   * - LIG.S.4-5
     - 8,663
     - V1.S.4
     - 8
   * - LIG.SDT.S.8
     - 4
     - V2.M3.AUX.2
     - 8,035
   * - M1.S.2
     - 8,610
     - V4.M5.AUX.2
     - 17,101
   * - M4.S.3
     - 42
     - V5.M6.AUX.2
     - 11,612
   * - M4.S.4
     - 20
     - V6.M7.AUX.2
     - 6,766
   * - M4.S.5
     - 1,831
     - V7.M8.AUX.2
     - 44,774

The seeds found the same rules in like numbers (103,356 to 107,814 markers a draw), and
seeds 2, 3, 4 and 7 one GATE.ACTIVE.S.4 marker each, which sign-off also counts among the
stock rules.

Windows that no draw reached
----------------------------

The tally lists the 212 windows in ``build/drc-missed.txt``. The map below marks them
with ``x``, one character per 10 um window, north at the top, with the window's lower
edge in um on the left and its column at the foot. They lie over the two bank rows
(y 0 to 84 and 180 to 260) and the east column, where the SRAMs leave few signal wires and
the draw reaches a window about a hundred times less often.

.. code-block:: text

    300 ................xx..xx
    290 .....x.x........xx...x
    280 .x.....x........xxx...
    270 x.x...xx.........x....
    260 ..x....xx.x..x.x.x....
    250 .......xxxx.xxx..x....
    240 ........xx.xxxx..x.x..
    230 ........xxxxxxxx.x....
    220 ....x....xxxxxx.xxx...
    210 ........xx.xxxx.......
    200 ..x....xxxxxxxxxx.x.x.
    190 x......xxxxxxxx...xx..
    180 .......xxx.xxxx.x..x..
    170 x...x..x...........x..
    160 ....................xx
    150 x...x.................
    140 ......................
    130 ....x..x.x...........x
    120 .......x.............x
    110 ......xxx.............
    100 .......xx.............
     90 .....................x
     80 ..x......xx.xxxx.x.x..
     70 .....x..xxxxxxxxxxxx..
     60 .........xxxxxx.xx.x..
     50 .......xxxxxxxx.xx....
     40 .......xxx.xxxxx.x.x..
     30 .......xxx..xxxx.x.x..
     20 ......xxxxxxxxx.xx....
     10 ........xxxxxxx..x.x..
      0 .......xxxxxxxxx.xxx..
        0123456789012345678901

Stand-in on the missed windows
------------------------------

``make drc-rest`` ran the flow's own ASAP7 deck on each of the 212 windows, on a clip of
the window with a 2 um margin and the tap cells within the latch-up rule's reach, 8 at a
time, in 28 minutes:

.. code-block:: text

   212 windows run, 748 markers in them, 221 s longest and 57 s mean per window
     GATE.S.1 42
     M4.S.3 16
     M4.S.4 2
     M4.S.5 437
     M5.S.5 205
     V4.M5.AUX.2 46
   drc-rest PASS

Every rule that it found is one that the draws on the same layout also showed and that
sign-off counts among the rules that stock blocks break, so no marker called for a fix.
With the eight draws, every window of the release layout was checked by sign-off's deck
or by the stand-in.

Not checked
-----------

The 95% of the die that was asked for is out of reach of sign-off's draw, as r12 found,
so the item stays in ``signoff/pending`` as a limit of the command. The stand-in is
weaker than sign-off's check, as r12's record says. LVS extracted no devices.
