stcpm: interface
================

The chip has 64 pads, 16 a side: 34 signal pads and 30 supply pads. Samples enter on the west edge, configuration packets on the north edge, decoded bits and status replies leave on the east edge, and clock, reset and test use the south edge.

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
     - I on the rising edge, Q on the falling edge, two's complement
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

The supply pads are five VDD and five VSS for the core and ten IOVDD and ten IOVSS for the ring, in the order of the floorplan's pad table.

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

A packet is one run of consecutive ``host_clk`` cycles with ``host_valid`` high, and packets are separated by at least one cycle with ``host_valid`` low. A reset of the host side ends two ``host_clk`` cycles after ``host_rst_n`` rises, when its synchronizer releases; bytes in those two cycles are dropped, and after that the host side waits for ``host_valid`` low before it takes a packet. A packet cut by a host reset is answered with an abort reply once its first byte has reached the core; a packet none of whose bytes had crossed into the core when the reset began is lost without a reply. The first byte is the command, the last byte is a checksum: the XOR of all earlier bytes of the packet. A packet whose length does not match its command, whose checksum is wrong, or whose command is unknown is dropped and answered with an error reply. The host sends a status request only after the previous reply has ended.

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
     - requests new settings, applied at the next pilot boundary; rejected with an error reply when they do not fit or are out of range
   * - 0x14 mode
     - 0x14, mode, checksum
     - mode 0 is off, mode 1 starts acquisition; other values are errors

Registers
---------

Registers are 16 bits. A read of an unlisted address returns 0.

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
     - [7:0] threshold T: a pilot is found when 49 |C1| >= T S. C1 sums the last 64 grid samples y (every SPS/2-th sample, divided by 4), each turned by j^m where (1 - j) j^m is the conjugate sign of the transmitter-1 reference sample. S is the running magnitude sum S - S/32 + |y|, and |x| is max + min / 2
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

A data frame carries at most 32 blocks. While the ACS array runs back to back, data frames of 32 blocks leave every 32 steps, so the spacing of their first nibbles is 32 (64/N + 8) core cycles.

When the receiver leaves tracking in the middle of an interval (a sample gap, a lost pilot or an overflow), that interval is abandoned: the frames already sent stand, a frame already being sent is completed, and no frame flagged as the last of that interval follows. The next interval decoded after reacquisition opens with a frame flagged as the first of an interval.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - output port
     - a data frame and a reply, both ready
     - a frame in progress is never interrupted; at a frame boundary a pending reply goes first
   * - output port
     - a reply pending and another status request
     - the request is a protocol error by the host; the second reply waits behind the first, and a host FIFO overflow drops the packet and sets its flag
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
     - Gray pointers; the reader sees an entry two core cycles after it is written at most
   * - host FIFO
     - write and read of one entry
     - Gray pointers; overflow drops the packet in progress
   * - configuration
     - a rate packet during an interval
     - applied at the next pilot boundary; a second rate packet before then replaces a pending one
   * - configuration
     - a write to a register that a running interval uses
     - registers 0x06 to 0x08 apply at once; they are read only at pilot boundaries
