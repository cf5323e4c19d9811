Antenna violations of run B12
=============================

Run B12's final database breaks the antenna rule on 205 nets at 230 gate
pins in the sign-off antenna check. Every one of the 231 failing checks is a
partial side-area ratio on a single metal layer. The kit allows 400 on a wire
piece that reaches no diffusion through its own layer or those below, and
more as diffusion is added (2,609 at 0.0225 um2, then 400 more per um2). A
diode_2 (0.4347 um2) adds about 174 to the limit, and a buf_16 output
(3.564 um2) raises it to about 4,020.

We mapped each net from the database. Lengths are summed from the routed
segments of the net. The unit is the hierarchical prefix of the nearest named
register in the driver's fan-in, or the input port where the fan-in reaches
one first. The band is taken from the driver, the flagged gate and the net's
bounding box (south band below y = 560 um, SRAM field up to 1,450 um, north
band above), and the west half ends at x = 1,858 um.

Summary
-------

The layer is that of the worst check on the net. A net counts under "Diode"
when any diode stands on it, the four length bins are the net's routed met3
length in um, and "South" counts the nets that lie wholly in the south band.

======================= ==== ==== ==== ==== ==== ===== ==== ======= ======== ===== =====
Group                   Nets met1 met2 met3 met4 Diode <200 200-500 500-1000 >1000 South
======================= ==== ==== ==== ==== ==== ===== ==== ======= ======== ===== =====
Flag ports to sequencer 123  1    4    116  2    109   8    29      83       3     115
Sequencer and crossbar  35   5    2    27   1    12    16   12      5        2     32
FIFO                    35   3    3    28   1    15    9    16      9        1     15
Scan and test ports     6    0    1    5    0    4     0    2       2        2     3
Other                   6    1    0    5    0    1     2    3       0        1     2
Total                   205  10   10   181  4    141   35   62      99       9     167
======================= ==== ==== ==== ==== ==== ===== ==== ======= ======== ===== =====

* 181 nets break the rule on met3. 167 lie wholly in the south band, 97 in
  the west half, 76 in the east half and 32 across both.
* 123 nets carry a row flag from its south-edge port (arr0_flags, 81 nets, or
  arr1_flags, 42 nets) to the D pin of a sequencer input_flags register
  (sedfxbp_1, 0.159 um2 gate). The register is placed a median 1,040 um
  along x from its port, and the met3 run on such a net has a median of
  644 um. 110 of these nets are driven by a wire repeater of the electrical
  repair, 102 of those by a buf_16.
* 109 of the flag nets already have a diode, and their met3 piece includes
  the driver's output. They still break the rule because the piece is
  longer than even the raised limit allows (median 624 um, against about
  400 um for a 0.159 um2 gate behind a buf_16).
* The 67 nets whose flagged piece carries no diffusion (limit 400) are
  shorter, and a single diode at the gate would bring each of them within
  the rule. B12's last route (the touch pass) put a diode beside each of
  343 flagged pins and routed the whole block again, which left these 205
  nets, and the antenna pass after it ran no round.
* The FIFO nets lie along the south edge of the lower SRAM row (y 544 to
  558 um) and on the read side in the north band. The sequencer and crossbar
  nets are short south-band runs between the mux cells of the extract path.
* Four scan_in nets carry 0.9 to 1.6 mm of met3 along the south band into
  the sequencers' scan inputs (scan_in[11] and scan_in[12] reach channel 1
  from x = 1,400 um). A scan clock net, already with 16 diodes, runs 1.6 mm
  of met3 from the west edge over the SRAM field.

The routed stage (5_route) read 716 nets in the same check, 396 of them
flag nets. The ECO's diodes cleared the short pieces and left the long flag
runs.

Examples
--------

The ratio is given against the required ratio. Lengths are met1, met2, met3
and met4 in um, and the box gives its corners in um.

============================================= ============================================================= ================================================================== ===== ========== ============== =================== ====== ======================
Net                                           Driver                                                        Flagged gate pin                                                   Layer Ratio      Lengths        Box                 Diodes Unit
============================================= ============================================================= ================================================================== ===== ========== ============== =================== ====== ======================
``net48``                                     ``input48`` (buf_2)                                           ``u_channel0.u_sequencer.input_flags[142]_reg/D`` (sedfxbp_1)      met3  2484/400   82/97/295/8    763,11 1143,69      0      arr0_flags
``net429``                                    ``input429`` (clkbuf_2)                                       ``u_channel0.u_sequencer.input_flags[486]_reg/D`` (sedfxbp_1)      met3  2136/400   68/84/210/4    660,8 936,75        0      arr0_flags
``net321``                                    ``input321`` (buf_12)                                         ``_23390_/D`` (nor4_1)                                             met3  1981/400   4/64/358/43    403,11 756,118      0      arr0_flags
``net1174``                                   ``input1174`` (clkbuf_2)                                      ``u_channel1.u_sequencer.input_flags[57]_reg/D`` (sedfxbp_1)       met3  1409/400   46/72/262/1    2242,12 2548,73     0      arr1_flags
``net7253``                                   ``wire7253`` (buf_16)                                         ``u_channel0.u_sequencer.input_flags[63]_reg/D`` (sedfxbp_1)       met3  7511/4373  120/243/741/0  624,89 1474,311     2      arr0_flags
``net7554``                                   ``wire7554`` (buf_16)                                         ``u_channel0.u_sequencer.input_flags[342]_reg/D`` (sedfxbp_1)      met3  7418/4373  38/58/736/0    644,0 1419,33       2      arr0_flags
``net7343``                                   ``wire7343`` (buf_16)                                         ``u_channel0.u_sequencer.input_flags[55]_reg/D`` (sedfxbp_1)       met3  9033/6286  82/126/893/0   533,45 1497,163     13     arr0_flags
``net7863``                                   ``wire7863`` (buf_16)                                         ``u_channel1.u_sequencer.input_flags[542]_reg/D`` (sedfxbp_1)      met3  6480/4860  25/8/778/285   2158,93 2958,381    13     arr1_flags
``net7844``                                   ``wire7844`` (buf_16)                                         ``u_channel1.u_sequencer.input_flags[559]_reg/D`` (sedfxbp_1)      met3  5762/4373  282/247/568/0  2116,90 2959,330    2      arr1_flags
``net8511``                                   ``wire8511`` (buf_16)                                         ``u_channel0.u_sequencer.input_flags[405]_reg/D`` (sedfxbp_1)      met3  9614/3469  26/524/1052/72 1518,304 2592,896   5      none found
``net4054``                                   ``wire4054`` (buf_12)                                         ``_15129_/A`` (nand2_1)                                            met3  1088/400   7/25/417/4     2336,515 2764,524   0      u_channel1.u_packer
``_11100_``                                   ``_24699_`` (mux4_4)                                          ``_24700_/A0`` (mux2_1)                                            met3  8919/3304  8/24/702/0     2327,544 3038,558   2      u_channel1.u_fifo
``net3400``                                   ``wire3400`` (buf_16)                                         ``_25589_/A2`` (a21oi_1)                                           met3  1052/400   241/21/493/3   2099,544 2833,551   0      u_channel1.u_fifo
``u_channel1.u_fifo.u_reader.captured[3][1]`` ``u_channel1.u_fifo.u_reader.captured[3][1]_reg`` (sedfxbp_2) ``_13531_/B2`` (a22oi_1)                                           met3  1001/400   20/17/320/9    2053,1497 2390,1508 0      u_channel1.u_fifo
``net7999``                                   ``load_slew7999`` (buf_8)                                     ``u_channel1.u_sequencer.skid_flags[0][166]_reg/SCD`` (sedfxbp_1)  met1  1773/400   413/6/0/0      3037,99 3445,101    2      u_channel1.u_sequencer
``_10226_``                                   ``_23653_`` (mux4_2)                                          ``_23655_/A0`` (mux4_2)                                            met3  1171/400   28/11/162/9    2674,135 2864,149   0      u_channel1.u_crossbar
``net8068``                                   ``wire8068`` (buf_16)                                         ``u_channel1.u_sequencer.input_occupancy[24]_reg/SCD`` (sedfxbp_2) met3  15695/4373 66/195/1555/0  1434,21 3045,205    2      scan_in
``net2781``                                   ``wire2781`` (buf_8)                                          ``_14313_/B1`` (a31oi_1)                                           met3  1717/400   8/84/325/4     1931,1488 2262,1532 0      u_merger
============================================= ============================================================= ================================================================== ===== ========== ============== =================== ====== ======================
