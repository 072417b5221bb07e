Partition clock pins at both corners
====================================

The eight partition clock pins are to be balanced within 15 ps (Chatham-RXB Specification, section
Clocking). Run 22's layout, the one of the whole run of commit ``474bf55``, put them within 13.1 ps at the
slow corner and 20.1 ps at the fast one after routing (runs/2026-12-21-whole-signoff).

Cause
-----

The tree stage chose each partition's delay buffers at the slow corner alone, on the placement's estimate
of the wires, and its timing repair then resized the gates. A path's cell delay about halves from the slow
to the fast corner, while its wire delay hardly changes, so a path balanced at the slow corner with more
cells and less wire (partition 3) comes early at the fast corner, and one with more wire (partitions 6 and
7, in the north row) late (runs/2026-12-21-whole-signoff, section Figures).

Balance at the tree stage, both corners (not kept)
--------------------------------------------------

The tree stage was split in three (tree, balance, repair), and the balance stage loaded both corners, so
that each choice saw the slow and the fast delay of the same path: in one session with both corners, a
pin's latest arrival is the slow corner's and its earliest the fast corner's. For each partition, cell
delay moves the slow-corner miss s by d and the fast-corner miss f by about d / 2, so f - s / 2 is fixed by
the path's wire. Partitions with more wire were therefore aimed earlier at the slow corner and later at the
fast one, which spreads them equally at both corners and by the least that added cells allow (about 10.5 ps
for this tree). The gate masters were held through the repair. These trials ran the flow of commit ``68ce32a`` (run 22's)
with the change, at 8 threads unless noted, and were judged on the clock report of the tree stage, then
routed:

.. table:: Trials at the tree stage (partition clock pin spread, ps)

   =====  ==========================================  ================  ================  ==========================
   Run    Change                                      Tree stage SS/FF  Routed SS/FF      Flow's final setup / hold
   =====  ==========================================  ================  ================  ==========================
   22     committed flow                              10.6 / 20.8       13.1 / 20.1       -11.2 / +24.4
   24     both corners, registers aimed, any gate     13.4 / 12.5       16.6 / 11.8       -5.4 / +43.7
   25     pins aimed, gates x2 to x4 in L and SL      10.8 / 10.2       stopped           --
   26     registers aimed, gates x2 to x4, L and SL   11.1 / 12.3       19.6 / 12.5       -13.2 / +28.2
   =====  ==========================================  ================  ================  ==========================

Run 25 was stopped in detailed routing with 485 to 525 violations from iteration 13 to 19: its setup repair on
the global routes added 6,742 buffers (none in runs 24 and 26), and the global route then found 6% of the die
over what detailed routing can fill, up to 153% near (131.1, 540.4) um, at the north end. A second run of it
at 8 threads (the first was at 6) gave the same congestion.

From the tree stage to the routed and extracted layout, every partition pin came later, by 16.0 to 20.9 ps
in run 24 and by 29.4 to 39.5 ps in run 26 at the slow corner, and the partitions of rows 0 and 1 by 3 to 7 ps more
than those of rows 2 and 3. That drift moves from run to run by as much as the spread that the balance can
reach, so a balance on the placement's estimate does not hold 15 ps after routing. The tree stage was
left as it was.

Balance on the routed layout (kept)
-----------------------------------

The hold stage already loads both corners and reads the extracted wires. Before its repairs it now gives
each partition's clock gate (ICGx1 to ICGx5) and delay buffers (BUFx2 to BUFx6f), in any threshold voltage,
the master that brings the larger of the two corners' spreads lowest, one cell at a time until no change
lowers it, and holds them (``flow/rxb_top/clock_balance.tcl``). The changed cells are legalized and their
nets routed again with the hold repair's. A new stage after the output ECO (``5_4_trim``) extracts the final
routes and trims the balance by threshold voltage alone, one and two cells at a time: the three flavours of
a cell share its footprint and pin shapes, so no wire changes. The output ECO now goes on when the hold
repair has put no buffer in front of the consumer outputs, as happened here (it removed 50 in run 22).

Run 27 ran the new stages at 4 threads on run 22's routed layout (the RTL of commit ``68ce32a``):

.. table:: Routed balance on run 22's layout (ps)

   ==========================================  ================  ================
   Step                                        Slow corner       Fast corner
   ==========================================  ================  ================
   before, in the hold stage                   13.1              19.6
   after the balance, in the hold stage        10.6              13.1
   after the output ECO, in the trim stage     14.4              13.0
   after the trim                              7.6               13.0
   clock report of the final layout            7.6               13.8
   ==========================================  ================  ================

The trim changed one delay buffer, and a pair search found nothing more: changing the threshold voltage of
the north row's delay buffers moves the slow corner three times as far as the fast one (R to L: -8.5 and
-2.6 ps), so it cannot take the north row's fast-corner lead without spreading the slow corner further.
Within a stage, the fast corner's arrival is the earliest one, with early slews; the clock report times the
fast corner alone with late slews, which puts the pins up to 5 ps later and the spread 0.8 ps wider here.

The flow's final timing was unchanged: setup -11.1 ps and hold +24.6 ps against run 22's -11.2 and +24.4
(the flow's own extraction and margins), with 11,223 hold buffers against 11,502 and no routing violation.

The whole run of the commit that holds the change gives the sign-off figures (runs/2026-12-22-whole-signoff).
