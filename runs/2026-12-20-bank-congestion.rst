Partition global-route congestion
=================================

The first partition flow placed and built the clock tree with +7 ps of setup slack, but global routing
failed (GRT-0116) with 39,714 tracks of overflow and 31.5% of the die over capacity. The read-bus pins stood
in groups, one bus after another, so each corrected read bit had to reach the same bit's station in all four
buses across the whole north band. Over an SRAM column only M5 is free, since the macros obstruct M1 to M4.

Two further causes showed up in the congestion map and the cell positions. The station region covered the
whole north band, and the placer keeps every cell outside a region's group out of that region, so the
2,084 output port buffers were legalized just below the band, in the channel tops, and every bus output ran
down into a channel and back up to its pin. The stations' input gates were free, so the placer pulled them
down beside the decoders, and the bus wire from each south pin rose through a channel instead of over its
SRAM.

Fix, in order of effect:

- Pins follow the data. Each data word's pins stand over its SRAM and its side of the channel, the four
  buses' bit j side by side, four of five M5 tracks over an SRAM and every M5 track over a channel, tags
  east of the pairs. All bus pins are on M5, so a mirrored copy keeps every pin on track at the top.
- Channels widened from 30 to 38 um; the south band is 19.98 um, because the write data cross under the
  east SRAM column there.
- Station registers with their input gates, output inverters and port buffers are fenced in slices right
  above their pins.
- The write data registers stay in the east region. Fencing them in the channels doubled the overflow,
  since their wires from the spine pins then crossed both bands.

.. table:: Partition runs (slow corner, 5% derates, 28/8 ps uncertainty, 8 threads, same netlist of 15,532 cells)

   ===  ==================================================  ==============  ================  =========  ========  =====  ==========
   Run  Change                                              Stage reached   WNS / TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
   ===  ==================================================  ==============  ================  =========  ========  =====  ==========
   0    grouped pins, channels 30 um                        global route    +7.1 / 0 (cts)    +14.1      39,714    --     9,777
   1    pins per word, buses interleaved                    global route    -217 (unrep.)     -34.9      88,704    --     --
   4    run 1 with 38 um channels                           global route    --                --         50,072    --     --
   5    stations fenced per word or 32-bit slice            global route    -90               --         49,307    --     --
   6    strip for port buffers outside the station region   global route    -70               +4         2,305     --     --
   8    south band 19.98 um, port buffers in the slices     detailed route  +37.4 / 0 (grt)   +15.1      832       1,724  9,941
   9    all bus pins on M5, input buffers in the slices     detailed route  +8.8 / 0 (grt)    +11.4      545       2      9,796
   ===  ==================================================  ==============  ================  =========  ========  =====  ==========

Overflow is the global router's total over the adjusted capacity; in runs 8 and 9 every such edge still has
free tracks, and route.tcl lets the detailed router take them. The two violations of run 9 were vias below
``rbs_data[0]`` and ``rbn_data[0]`` at the die edge; the pins now keep 0.2 um off the side edges.

Run 9's global route left 496 gcell edges over the adjusted capacity by 545 tracks, every one of them with
free tracks, and its detailed route left two violations, both outside the die on M4.

Not checked here: placement repeatability (the same settings gave 281 and 1,604 tracks of overflow in two
scratch runs), and the routed partition's sign-off.
