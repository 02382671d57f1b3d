stcpm: interface
================

The chip has 64 pads, 16 a side: 39 signal pads and 25 supply pads. Samples enter on the west edge, configuration packets on the north edge, decoded bits and status replies leave on the east edge, and clock, reset and test use the south edge.

Pads
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - pad cell
     - clock
     - function
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     -
     - core clock, 115.2 MHz; scan clock in shift
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - async
     - core reset, active low
   * - ``adc_clk``
     - in
     - sg13g2_IOPadIn
     -
     - forwarded ADC clock, 9.6 MHz
   * - ``adc_rst_n``
     - in
     - sg13g2_IOPadIn
     - async
     - ADC-side reset, active low
   * - ``adc_d[7:0]``
     - in
     - sg13g2_IOPadIn
     - ``adc_clk``, both edges
     - I on the rising edge, Q on the falling edge, two's complement; a sample is the I of a rising edge and the Q of the falling edge after it
   * - ``host_clk``
     - in
     - sg13g2_IOPadIn
     -
     - host clock, 25 MHz
   * - ``host_rst_n``
     - in
     - sg13g2_IOPadIn
     - async
     - host-side reset, active low
   * - ``host_d[7:0]``
     - in
     - sg13g2_IOPadIn
     - ``host_clk``
     - packet byte
   * - ``host_valid``
     - in
     - sg13g2_IOPadIn
     - ``host_clk``
     - byte valid; a packet is one run of valid bytes
   * - ``out_clk``
     - out
     - sg13g2_IOPadOut16mA
     -
     - forwarded output clock, clk / 4
   * - ``out_d[3:0]``
     - out
     - sg13g2_IOPadOut16mA
     - ``out_clk``
     - frame nibble
   * - ``out_valid``
     - out
     - sg13g2_IOPadOut16mA
     - ``out_clk``
     - nibble valid
   * - ``test_mode``
     - in
     - sg13g2_IOPadIn
     - static
     - 1 in shift
   * - ``scan_en``
     - in
     - sg13g2_IOPadIn
     - static
     - scan enable
   * - ``scan_in[3:0]``
     - in
     - sg13g2_IOPadIn
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - sg13g2_IOPadOut16mA
     - ``clk``
     - scan chain outputs, low in func

The supply pads are five VDD and five VSS for the core, and eight IOVDD and seven IOVSS for the pad ring. Every side has at least one VDD and one VSS pad.

Pad list
~~~~~~~~

The pad list below is generated, not edited. ``make pad-list`` reads the final database and writes ``pad_list.csv`` beside the other hand-off views, and ``make pad-table`` (``flow/pad_table.py``) turns that file into this table. West and east pads are counted from south to north, north and south pads from west to east. The bond pad centre is taken from the pad cell's pad pin and is given in um from the die's lower-left corner. Every bond pad is 70 um square, and its centre lies 105 um inside the die edge. The net of a supply pad is the net of its pad pin. Every output uses the 16 mA cell, and no 30 mA cell is used.

.. pad table start

.. list-table::
   :header-rows: 1

   * - side
     - order
     - net
     - instance
     - cell
     - drive
     - bond pad x (um)
     - bond pad y (um)
   * - west
     - 0
     - IOVDD
     - ``u_pad_west_0_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 105.00
     - 400.00
   * - west
     - 1
     - IOVSS
     - ``u_pad_west_1_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 105.00
     - 561.00
   * - west
     - 2
     - VDD
     - ``u_pad_west_2_vdd``
     - sg13g2_IOPadVdd
     - supply
     - 105.00
     - 721.00
   * - west
     - 3
     - VSS
     - ``u_pad_west_3_vss``
     - sg13g2_IOPadVss
     - supply
     - 105.00
     - 881.00
   * - west
     - 4
     - IOVSS
     - ``u_pad_west_4_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 105.00
     - 1042.00
   * - west
     - 5
     - IOVDD
     - ``u_pad_west_5_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 105.00
     - 1202.00
   * - west
     - 6
     - ``adc_rst_n``
     - ``u_pad_adc_rst_n``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 1362.00
   * - west
     - 7
     - ``adc_d[0]``
     - ``u_pad_adc_d0``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 1523.00
   * - west
     - 8
     - ``adc_d[1]``
     - ``u_pad_adc_d1``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 1683.00
   * - west
     - 9
     - ``adc_d[2]``
     - ``u_pad_adc_d2``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 1844.00
   * - west
     - 10
     - ``adc_d[3]``
     - ``u_pad_adc_d3``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 2004.00
   * - west
     - 11
     - ``adc_clk``
     - ``u_pad_adc_clk``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 2164.00
   * - west
     - 12
     - ``adc_d[4]``
     - ``u_pad_adc_d4``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 2325.00
   * - west
     - 13
     - ``adc_d[5]``
     - ``u_pad_adc_d5``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 2485.00
   * - west
     - 14
     - ``adc_d[6]``
     - ``u_pad_adc_d6``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 2645.00
   * - west
     - 15
     - ``adc_d[7]``
     - ``u_pad_adc_d7``
     - sg13g2_IOPadIn
     - input
     - 105.00
     - 2806.00
   * - north
     - 0
     - ``host_rst_n``
     - ``u_pad_host_rst_n``
     - sg13g2_IOPadIn
     - input
     - 400.00
     - 3101.00
   * - north
     - 1
     - ``host_d[0]``
     - ``u_pad_host_d0``
     - sg13g2_IOPadIn
     - input
     - 561.00
     - 3101.00
   * - north
     - 2
     - ``host_d[1]``
     - ``u_pad_host_d1``
     - sg13g2_IOPadIn
     - input
     - 721.00
     - 3101.00
   * - north
     - 3
     - ``host_d[2]``
     - ``u_pad_host_d2``
     - sg13g2_IOPadIn
     - input
     - 881.00
     - 3101.00
   * - north
     - 4
     - ``host_d[3]``
     - ``u_pad_host_d3``
     - sg13g2_IOPadIn
     - input
     - 1042.00
     - 3101.00
   * - north
     - 5
     - ``host_clk``
     - ``u_pad_host_clk``
     - sg13g2_IOPadIn
     - input
     - 1202.00
     - 3101.00
   * - north
     - 6
     - ``host_d[4]``
     - ``u_pad_host_d4``
     - sg13g2_IOPadIn
     - input
     - 1362.00
     - 3101.00
   * - north
     - 7
     - ``host_d[5]``
     - ``u_pad_host_d5``
     - sg13g2_IOPadIn
     - input
     - 1523.00
     - 3101.00
   * - north
     - 8
     - ``host_d[6]``
     - ``u_pad_host_d6``
     - sg13g2_IOPadIn
     - input
     - 1683.00
     - 3101.00
   * - north
     - 9
     - ``host_d[7]``
     - ``u_pad_host_d7``
     - sg13g2_IOPadIn
     - input
     - 1844.00
     - 3101.00
   * - north
     - 10
     - ``host_valid``
     - ``u_pad_host_valid``
     - sg13g2_IOPadIn
     - input
     - 2004.00
     - 3101.00
   * - north
     - 11
     - IOVDD
     - ``u_pad_north_11_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 2164.00
     - 3101.00
   * - north
     - 12
     - VDD
     - ``u_pad_north_12_vdd``
     - sg13g2_IOPadVdd
     - supply
     - 2325.00
     - 3101.00
   * - north
     - 13
     - VSS
     - ``u_pad_north_13_vss``
     - sg13g2_IOPadVss
     - supply
     - 2485.00
     - 3101.00
   * - north
     - 14
     - IOVSS
     - ``u_pad_north_14_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 2645.00
     - 3101.00
   * - north
     - 15
     - IOVDD
     - ``u_pad_north_15_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 2806.00
     - 3101.00
   * - east
     - 0
     - ``out_d[0]``
     - ``u_pad_out_d0``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 3101.00
     - 400.00
   * - east
     - 1
     - ``out_d[1]``
     - ``u_pad_out_d1``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 3101.00
     - 561.00
   * - east
     - 2
     - ``out_clk``
     - ``u_pad_out_clk``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 3101.00
     - 721.00
   * - east
     - 3
     - ``out_d[2]``
     - ``u_pad_out_d2``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 3101.00
     - 881.00
   * - east
     - 4
     - ``out_d[3]``
     - ``u_pad_out_d3``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 3101.00
     - 1042.00
   * - east
     - 5
     - ``out_valid``
     - ``u_pad_out_valid``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 3101.00
     - 1202.00
   * - east
     - 6
     - IOVSS
     - ``u_pad_east_6_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 3101.00
     - 1362.00
   * - east
     - 7
     - IOVDD
     - ``u_pad_east_7_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 3101.00
     - 1523.00
   * - east
     - 8
     - VDD
     - ``u_pad_east_8_vdd``
     - sg13g2_IOPadVdd
     - supply
     - 3101.00
     - 1683.00
   * - east
     - 9
     - IOVSS
     - ``u_pad_east_9_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 3101.00
     - 1844.00
   * - east
     - 10
     - IOVDD
     - ``u_pad_east_10_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 3101.00
     - 2004.00
   * - east
     - 11
     - VSS
     - ``u_pad_east_11_vss``
     - sg13g2_IOPadVss
     - supply
     - 3101.00
     - 2164.00
   * - east
     - 12
     - IOVSS
     - ``u_pad_east_12_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 3101.00
     - 2325.00
   * - east
     - 13
     - IOVDD
     - ``u_pad_east_13_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 3101.00
     - 2485.00
   * - east
     - 14
     - IOVSS
     - ``u_pad_east_14_iovss``
     - sg13g2_IOPadIOVss
     - supply
     - 3101.00
     - 2645.00
   * - east
     - 15
     - IOVDD
     - ``u_pad_east_15_iovdd``
     - sg13g2_IOPadIOVdd
     - supply
     - 3101.00
     - 2806.00
   * - south
     - 0
     - VDD
     - ``u_pad_south_0_vdd``
     - sg13g2_IOPadVdd
     - supply
     - 400.00
     - 105.00
   * - south
     - 1
     - VSS
     - ``u_pad_south_1_vss``
     - sg13g2_IOPadVss
     - supply
     - 561.00
     - 105.00
   * - south
     - 2
     - VDD
     - ``u_pad_south_2_vdd``
     - sg13g2_IOPadVdd
     - supply
     - 721.00
     - 105.00
   * - south
     - 3
     - VSS
     - ``u_pad_south_3_vss``
     - sg13g2_IOPadVss
     - supply
     - 881.00
     - 105.00
   * - south
     - 4
     - ``scan_in[0]``
     - ``u_pad_scan_in0``
     - sg13g2_IOPadIn
     - input
     - 1042.00
     - 105.00
   * - south
     - 5
     - ``scan_in[1]``
     - ``u_pad_scan_in1``
     - sg13g2_IOPadIn
     - input
     - 1202.00
     - 105.00
   * - south
     - 6
     - ``scan_in[2]``
     - ``u_pad_scan_in2``
     - sg13g2_IOPadIn
     - input
     - 1362.00
     - 105.00
   * - south
     - 7
     - ``scan_in[3]``
     - ``u_pad_scan_in3``
     - sg13g2_IOPadIn
     - input
     - 1523.00
     - 105.00
   * - south
     - 8
     - ``test_mode``
     - ``u_pad_test_mode``
     - sg13g2_IOPadIn
     - input
     - 1683.00
     - 105.00
   * - south
     - 9
     - ``clk``
     - ``u_pad_clk``
     - sg13g2_IOPadIn
     - input
     - 1844.00
     - 105.00
   * - south
     - 10
     - ``rst_n``
     - ``u_pad_rst_n``
     - sg13g2_IOPadIn
     - input
     - 2004.00
     - 105.00
   * - south
     - 11
     - ``scan_en``
     - ``u_pad_scan_en``
     - sg13g2_IOPadIn
     - input
     - 2164.00
     - 105.00
   * - south
     - 12
     - ``scan_out[0]``
     - ``u_pad_scan_out0``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 2325.00
     - 105.00
   * - south
     - 13
     - ``scan_out[1]``
     - ``u_pad_scan_out1``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 2485.00
     - 105.00
   * - south
     - 14
     - ``scan_out[2]``
     - ``u_pad_scan_out2``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 2645.00
     - 105.00
   * - south
     - 15
     - ``scan_out[3]``
     - ``u_pad_scan_out3``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 2806.00
     - 105.00

.. pad table end

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - reference
     - budget
   * - ``adc_d``
     - each edge of ``adc_clk``
     - valid from 20 ns after the edge to 2 ns after the next edge
   * - ``host_d``, ``host_valid``
     - rising ``host_clk``
     - valid 16 ns after the edge, held 2 ns
   * - ``out_d``, ``out_valid``
     - rising ``out_clk`` at the pin
     - change at most 15 ns before the edge and at least 0 ns after it; sampled by the receiver on the rising edge of ``out_clk``
   * - every input in shift
     - falling ``clk``
     - changes in the low phase of ``clk``: valid 16 ns after the falling edge, held 2 ns after it
   * - every output in shift
     - rising ``clk``
     - changes at most 15 ns before the next rising edge and at least 0 ns after the edge
   * - all outputs
     -
     - 10 pF board load

Every reference is the clock's edge at its pad. The clock trees' latency lies inside the chip and is not part of the budgets.

Host port
---------

A packet is one run of consecutive ``host_clk`` cycles with ``host_valid`` high, and packets are separated by at least one cycle with ``host_valid`` low. The first byte is the command, the last byte is a checksum: the XOR of all earlier bytes of the packet. A packet ends once no further byte has reached the core for 12 core cycles (104 ns), so ``host_clk`` must run at 10.5 MHz or faster, which keeps one core cycle in hand for the crossing, and must not stop within a packet. A slower or paused clock cuts the packet short, and it is answered as malformed (code 1). The host sends a status request only after the previous reply has ended.

.. list-table::
   :header-rows: 1

   * - command
     - bytes
     - action
   * - 0x11 write
     - 0x11, address, value[15:8], value[7:0], checksum
     - writes a configuration register; applied at once
   * - 0x12 read
     - 0x12, address, checksum
     - sends a status reply with the register's value
   * - 0x13 rate
     - 0x13, SPS, D[10:8], D[7:0], P, checksum
     - requests new settings. They apply at the next pilot boundary in tracking, and at once in the off state and in acquisition. They are rejected with an error reply (code 4) when SPS is odd or outside 2 to 16, D is odd or outside 64 to 1024, P is not 34 or 66, the D[10:8] byte has any of bits 7:3 set, or the settings do not fit the sample buffer (design plan, Buffer fit)
   * - 0x14 mode
     - 0x14, mode, checksum
     - mode 0 is off, mode 1 starts acquisition; other values are errors (code 1)

A packet whose length does not match its command, whose checksum is wrong, or whose command is unknown is dropped and answered with an error reply. A packet with several faults gets the code of the first that applies in this order: host FIFO overflow (6), unknown command (3), length (1), checksum (2), mode value (1), rate range or fit (4). A one-byte 0x11 packet, for example, gets code 1.

A reset of the host side, by ``host_rst_n`` or ``rst_n``, ends two ``host_clk`` cycles after that reset rises, when its synchronizer releases; bytes in those two cycles are dropped, and after that the host side waits for ``host_valid`` low before it takes a packet.

A packet met by a host reset is judged by where ``host_rst_n`` falls among the rising ``host_clk`` edges, counted from the one that captures the first byte (edge 0). A packet of n bytes has ended when ``host_valid`` is low at edge n. A cut packet is answered with an abort reply (E 5 and the packet's command), which sets flag 7 and has no other effect, even when the bytes that reached the core match the command's length.

.. list-table::
   :header-rows: 1

   * - ``host_rst_n`` falls
     - outcome
   * - before edge 1
     - lost without a reply
   * - between edges 1 and 2
     - lost or aborted
   * - after edge 2, with ``host_valid`` high at every edge before
     - aborted
   * - between edges n and n + 1
     - aborted, or carried out as below
   * - after edge n + 1
     - carried out as if no reset had followed: acted on, or answered with its own reply or error reply

The table assumes that the parser takes each byte as it arrives. A packet that still waits in the host FIFO at the reset, because the parser holds a reply that the output port has not yet taken, is aborted even after edge n + 1.

Registers
---------

Registers are 16 bits. A read of an unlisted address returns 0. In 0x06 to 0x08, bits that the table does not list read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - capability
     - R
     - 0x5xN0
     - [15:12] 5 (version), [11:8] N (ACS units), [7:0] 0
   * - 0x01
     - status
     - R, W1C
     - 0
     - sticky flags: [0] sample gap, [1] pilot lost, [2] sample buffer overflow, [3] ADC FIFO overflow, [4] host FIFO overflow, [5] packet error, [6] rate rejected, [7] packet abort
   * - 0x02
     - state
     - R
     - 0
     - [1:0] receiver state (0 off, 1 acquisition, 2 tracking), [4] rate change pending
   * - 0x03
     - sps
     - R
     - 2
     - SPS in use
   * - 0x04
     - data length
     - R
     - 256
     - D in use
   * - 0x05
     - pilot length
     - R
     - 34
     - P in use
   * - 0x06
     - acquisition threshold
     - RW
     - 0x0040
     - [7:0] threshold T: a grid point is above the threshold when ``49 |C1| > T S``, and pilots are found from such points as the plan describes (Channel estimation). C1 sums the last 64 grid samples y (every SPS/2-th sample, divided by 4), each turned by j^m where (1 - j) j^m is the conjugate sign of the transmitter-1 reference sample. S is the running magnitude sum ``S - S/32 + |y|``, and ``|x|`` is max + min / 2
   * - 0x07
     - timing loop
     - RW
     - 0x0042
     - [3:0] proportional shift, [7:4] integral shift
   * - 0x08
     - drift average
     - RW
     - 0x0002
     - [2:0] shift of the drift predictor's average
   * - 0x10
     - intervals
     - R
     - 0
     - intervals decoded, wraps at 65,536

Status bit 1 is set, and the state falls from 2 to 1, when the estimator finds a pilot lost by the test of the design plan (Channel estimation). The register changes in the core cycle after the estimation of that pilot ends. In the workload case (SPS 2, D 256, P 34) this came 41 samples, about 490 core cycles, after the last sample of the pilot reached ``adc_d``. Both transmitters silent over a whole pilot always make it lost. If that pilot is the first one tracked after acquisition, the flag can instead rise at the next pilot, one interval later. No frame of the interval that ends at the lost pilot is sent, so that interval is not counted in register 0x10, and the intervals before it are complete. At the reset threshold, a clean transmitter 2 down to 14 dB below transmitter 1 never makes a real pilot lost.

A threshold below the peaks of the data stream lets acquisition lock on data, and the receiver then tracks that lock and sends intervals of wrong blocks. The lost-pilot test may never end such a lock, because it has no real pilot to compare with and the gain of the data lies above its floor. Raising T alone may not end it either, so after raising T the host sends mode 1 to restart acquisition.

Output port
-----------

Nibbles leave on ``out_d`` with ``out_valid``, one per ``out_clk`` cycle. A frame is a run of valid nibbles, and frames are separated by at least one nibble time with ``out_valid`` low.

.. list-table::
   :header-rows: 1

   * - frame
     - nibbles
   * - data
     - 0xD, flags ([0] first frame of an interval, [1] last frame of an interval), count - 1 (2 nibbles, high first), then count nibbles of decoded blocks, oldest first, each d0 d1 d2 d3 with d0 as bit 3
   * - status reply
     - 0x5, address (2 nibbles), value (4 nibbles, high first)
   * - error reply
     - 0xE, code (1 malformed packet, 2 checksum, 3 unknown command, 4 rate rejected, 5 packet abort, 6 host FIFO overflow), command byte (2 nibbles)

A data frame carries at most 32 blocks. The traceback at the end of an interval sends its blocks in frames of 32, oldest first, the last frame holding the rest. While the ACS array runs back to back, data frames of 32 blocks leave every 32 steps, so the spacing of their first nibbles is 32 (64/N + 8) core cycles.

Replies and data frames share the port in turn (Where requests meet). A data frame therefore waits for at most one reply, both after the previous data frame and after it becomes ready, and a reply waits for at most one data frame. A flood of status requests delays the replies, but every decoded block still leaves, in order and in the frames of its own interval.

When the receiver leaves tracking in the middle of an interval (a mode packet, a sample gap, a lost pilot or an overflow), the correlator drops its pass at once, but the step that the ACS array has already taken is finished, and so are its traceback and frames. An interval whose last step the ACS array has already taken is finished and closed with its last frame. Any other interval is abandoned: the frames already sent stand, a frame already being sent is completed, and no frame flagged as the last of that interval follows. The next interval decoded after reacquisition opens with a frame flagged as the first of an interval.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - output port
     - a data frame and a reply, both ready
     - A frame in progress is never interrupted. At a frame boundary the kind that did not go last goes first, and after a core reset a reply goes first, so replies and data frames alternate.
   * - output port
     - a reply pending and another status request
     - The request is a protocol error by the host. The second reply waits behind the first and any data frame then waiting, and no decoded data is lost. Requests that overflow the host FIFO are treated as the host FIFO row below states.
   * - sample buffer
     - writer and reader in one cycle
     - the writer wins, the reader retries in the next cycle
   * - survivor RAM
     - decision write and traceback read in one cycle
     - the write wins, the read retries in the next cycle
   * - gain RAM
     - estimator write and interpolator read
     - the write wins
   * - ADC FIFO
     - write and read of one entry
     - Gray pointers; the reader sees an entry at most three core cycles after it is written
   * - host FIFO
     - write and read of one entry
     - Gray pointers
   * - host FIFO
     - more bytes than the 16 entries hold
     - A full FIFO drops the rest of the packet being written and every packet that starts while it stays full. A packet that lost bytes is never executed, and flag 4 is set. Which dropped packets get an error reply (code 6, or code 1 or 3 for a packet of which only the first bytes got in) is free, and so is the number of code 6 replies. The other packets are answered as usual.
   * - configuration
     - a rate packet during an interval
     - A second rate packet before the boundary replaces a pending one. The boundary is where the sample buffer writer passes the start of the pilot block of transmitter 1, counted in whole intervals from the start that acquisition found. With ``host_clk`` at 25 MHz, a packet whose last byte is captured at least 38 core cycles before the falling ``adc_clk`` edge that captures the Q of the pilot's first sample applies at that pilot, one captured less than 33 core cycles before that edge applies at the boundary after, and in between the boundary is free. When acquisition finds pilot k, a packet accepted before pilot k+1 applies at pilot k+2, because the writer starts at pilot k+1. If the transmitters change at a boundary before the one that the packet takes, the receiver reads the intervals from there on with the wrong settings, and the lost-pilot test may not end that. The host then sends mode 1.
   * - configuration
     - rate changes at boundaries close together
     - A change waits in a two-entry queue until the sample buffer reader starts the first interval that uses it, and a change whose boundary finds two changes waiting is held past that boundary. After a long interval the reader lags the stream by up to that interval, so the host keeps the boundaries of two changes in a row at least two of the longest intervals since acquisition apart (2 x 12 SPS (D + P) core cycles). Then no change is held.
   * - configuration
     - a write to a register that a running interval uses
     - Registers 0x06 to 0x08 are read while a pilot is estimated, and 0x06 also at every grid point of acquisition. A write is used from the first pilot estimated after it. Pilot k+1 is estimated once its block is in the sample buffer and the data pass of interval k-1 has ended. A write used there first changes the pilot-lost test of pilot k+1 (0x06), and the read position (0x07) and the drift prediction (0x08) of pilot k+2. A write while a pilot is estimated (at most Delta cycles, plan, Throughput and sizing) can reach the two transmitters at different pilots.
