Specification
=============

asfe is the 16-track asynchronous sampling front end of the tape channel chip. Each track takes one 8-bit ADC sample in every cycle of the 140 MHz sample clock, resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, and emits at most one 10-bit sample per cycle with valid and lock. The chip holds two of these blocks. The process is IHP SG13G2. Ports, registers and the order of colliding requests are in doc/interface.rst.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - partition
     - track_group
     - u_group0 to u_group3
     - four track lanes, preamble search, capture control, two capture buffers, BIST comparators, band registers
   * - top
     - asfe
     - 1
     - rate estimator, gain schedule, AHB-Lite slave, memory BIST controller, TAP, reset synchronizer, port registers

u_group0 holds tracks 0 to 3 at the north end and u_group3 tracks 12 to 15 at the south end. The partition has no parameter override, so the four copies are one netlist. SEARCH_LANES, the number of spare interpolators in a partition, is a parameter of track_group. Its default is 1, set from the cell count of the first synthesis: one track lane takes about 5,000 cells and each search lane about 3,600, so the partition comes nearest its estimate of 18,000 cells with one search lane and still lies above it (runs/r001_first_synthesis.rst).

Track lane
----------

Every lane works in every cycle. Its registers, counted from the cycle in which sample x(n) is on adc_data (cycle 0), are:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 1, 2
     - x(n+1) and x(n+2) are on adc_data
   * - 3
     - top input register (west margin) holds x(n+2)
   * - 4
     - partition input register holds x(n+2); the window registers hold x(n+1), x(n), x(n-1)
   * - 5
     - coefficient register A0 to A3 of the window based at x(n); the phase accumulator register belongs to the same cycle
   * - 6, 7, 8
     - Horner registers H1, H2, H3
   * - 9
     - partition output register: rounded and saturated sample, valid, lock
   * - 10
     - top output register (east margin), on det_data

The latency from a sample on adc_data to the output interpolated at mu = 0 on it is 10 cycles, against a limit of 11.

Window and coefficients
~~~~~~~~~~~~~~~~~~~~~~~

The window is w0 = x(n-1), w1 = x(n), w2 = x(n+1), w3 = x(n+2), and the output lies between w1 and w2 at fraction mu. The cubic Lagrange coefficients are kept as exact integers, six times their value:

.. code-block:: text

   A3 = -w0 + 3*w1 - 3*w2 + w3          (12-bit signed)
   A2 = 3*w0 - 6*w1 + 3*w2              (12-bit signed)
   A1 = -2*w0 - 3*w1 + 6*w2 - w3        (12-bit signed)
   A0 = 6*w1                            (11-bit signed)

Horner steps
~~~~~~~~~~~~

mu is the 10-bit integer M (value M/1024). ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.

.. code-block:: text

   H1 = A2 + ((A3 * M) >>> 10)          (13-bit signed)   cycle 6
   H2 = A1 + ((H1 * M) >>> 10)          (14-bit signed)   cycle 7
   H3 = 4*A0 + ((H2 * M) >>> 8)         (15-bit signed)   cycle 8

H3 is 24 times the interpolated value. The output register takes

.. code-block:: text

   Y   = (H3 * 2731 + 8192) >>> 14      (cycle 9)
   det = Y saturated to -512 .. 511

which is 4y rounded, since 2731/16384 is 1/6 within 2^-15. The output register loads only on a cycle with an output, so det_data holds the last output sample between outputs (0 after reset). Cubic overshoot can take 4y to about 640, so the saturation is reached on full-scale signals. Each Horner step is one multiply and add in one 7.14 ns cycle at the slow corner, built from Booth recoding of M, a carry-save tree and a fast final adder. No step gets an extra register, because each added stage costs loop stability during acceleration.

Phase accumulator
~~~~~~~~~~~~~~~~~

The accumulator P (24 bits, 4.20) holds the position of the next output measured from the window's base sample w1, in input samples. In each cycle:

.. code-block:: text

   if P < 1.0:   take an output at mu = P[19:10];  P <= P + S - 1.0
   else:         no output;                         P <= P - 1.0

S is the lane spacing, formed in the same cycle from the common spacing C (ctl_spacing, registered at the partition input) and the loop correction K:

.. code-block:: text

   S = C + K, saturated to 0x100000 .. 0xFFFFFF

Because S is at least 1.0, P stays within 0 to 16 - 2^-20 and never wraps. P resets to 0. The update takes one cycle.

Timing error detector
~~~~~~~~~~~~~~~~~~~~~

The detector is decision directed at one sample per symbol and acts only on cycles with an output. The slicer gives d = +1 if y > T, -1 if y < -T, else 0 (T = SLICER_THRESHOLD). With the previous output y' and its decision d', the Mueller and Muller error is

.. code-block:: text

   e = d' * y - d * y'                  (12-bit signed)

It is negative when the lane samples late. The detector has two registers: the slicer and the previous sample (cycle 10), and e with its valid (cycle 11). y' and d' reset to 0.

Loop filter
~~~~~~~~~~~

A proportional and integral filter with gain codes kp and ki from ctl_gain_kp and ctl_gain_ki. A code of 0 switches its path off, code n multiplies by 2^(n-1). On each valid e:

.. code-block:: text

   Pk = e * 2^(kp-1)                    (0 when kp = 0)
   I  = I + e * 2^(ki-1), saturated to -2^24 .. 2^24 - 1
   K  = (Pk + I) >>> 4                  (LSB 2^-20)

The first register (cycle 12) holds Pk and the new I and loads only on a valid e. The second (cycle 13) holds K and reloads in every cycle, so it changes exactly one cycle after Pk and I. The accumulator uses K in the cycle in which it is visible. The loop from mu through the Horner steps and rounding (4 registers), the detector (2), the filter (2) and the accumulator (1) is 9 cycles, against a limit of 12.

Lock detector
~~~~~~~~~~~~~

On each output the slicer error is eps = y - d*L (L = SLICER_LEVEL). Its magnitude is averaged as

.. code-block:: text

   E = E + ((|eps| - E) >>> 5)          (E resets to 4095, saturated to 0 .. 4095)

A run of zero decisions gives eps = y, which is 0 on a silent input, so a dropout would read as a perfect lock. Z counts consecutive outputs whose decision is 0, up to 32, and on an output that leaves Z at 32 E is loaded with 4095 in place of the average. det_lock rises when E < LOCK_ON and falls when E > LOCK_OFF (rising wins when both hold). A signed average would read near zero both in lock and while a lane slips cycles, so it is not used. Note that long runs of one symbol also give a small eps whatever the timing, so the lock thresholds must stay low (8 and 24 by default), well below the 45 to 65 that a lane slipping at 3% shows.

Cycle details
~~~~~~~~~~~~~

These fix the cycles that a cycle-exact model needs.

- The coefficient register and the accumulator register P refer to the same window. take (enable and P < 1.0) and mu are formed from P in that cycle and go straight into Horner step 1. mu and the valid bit travel with H1 and H2. An output taken in cycle t is in the partition output register in cycle t + 4.
- The slicer register (cycle 10) takes y, d and valid from the partition output register in every cycle. In a cycle in which it holds a valid output, e is formed from it and from y' and d', and the next edge loads e with its valid (cycle 11) and loads y' and d' from the slicer register. So y' and d' change only on outputs and always hold the output before the one in the slicer register.
- E and Z are loaded at the same edge as e, from the slicer register (cycle 11). The slicer register also holds ``|eps|``, formed before its edge from y, d and the value of L that the register of SLICER_LEVEL will hold after that edge, so E sees exactly the ``|eps|`` of the output in the slicer register. The lock state is loaded from E in every cycle (cycle 12). det_lock in the partition output register is the lock state of the previous cycle.
- S is formed in the accumulator's cycle from the partition input register of ctl_spacing and the K register. K from an output taken at P in cycle t first acts on P in cycle t + 9. ctl_spacing and the gain codes are registered at the partition input, ki as a one-hot select of its shift (bit n-1 for code n, none for code 0).
- While a lane's enable is 0, P, Pk, I, K, y', d', Z and the lock state are held at 0 and E at 4095, and no output is taken. Outputs already in the Horner pipeline still come out, so det_valid can be 1 up to three cycles after enable falls. The input, window, coefficient and Horner registers are not cleared, and once the lane clock is gated (16 cycles after enable falls) they keep their last values. The first output after enable rises is taken at mu = 0 in that cycle, and outputs are defined by the samples from the fifth cycle after it on.
- The input, window, coefficient and Horner registers reset to 0.

Partition status
~~~~~~~~~~~~~~~~

sts_integ_sum is the sum of I >>> 4 over the lanes whose lock is 1, and 0 when none is locked. sts_lock carries the four locks.

Preamble search
---------------

Capture
~~~~~~~

With capture_enable set, the capture side writes one 32-bit word in every cycle, the four samples of the partition input register (lane k in bits 8k+7 to 8k), at addresses 0 to 255 of the capture buffer. After word 255 the buffer is full and writes nothing more. The buffers swap when the capture buffer is full and no search pass is running on the other buffer; then the full buffer becomes the replay buffer, and capture starts again at address 0 of the other one. With search_enable clear the swap follows the fill at once. Clearing capture_enable stops the capture at the end of the current word and restarts it from address 0 when set again. After reset, capture fills buffer A first.

Search
~~~~~~

After a swap, a search of 16 hypotheses runs on the replay buffer if search_enable is set in the cycle after the swap. The search starts in the cycle after that, two cycles after the swap, so its first read never meets the write of word 255. Hypothesis h has spacing

.. code-block:: text

   S(h) = SEARCH_BASE + h * SEARCH_STEP, saturated to 0x100000 .. 0xFFFFFF

The search takes ceil(16 / SEARCH_LANES) passes. In pass p, search lane j runs hypothesis h = p*SEARCH_LANES + j (none when h > 15). A pass reads the 256 words in address order, one in every cycle, and every search lane takes the byte of search_track from each word in step. Each search lane has a phase accumulator that starts at 0 when the pass starts and runs as in the track lane with S(h) and no loop, and a Farrow interpolator with the same arithmetic as the track lane, whose first output is taken once its window holds four samples.

A pass is counted in steps from the cycle in which it starts (step 0). The read address of word a is registered at the end of step a, the buffer is read in step a + 1, and the read-data register holds r(a) in step a + 3. The byte of search_track enters window register w3 in step a + 4, while w2, w1 and w0 hold r(a - 1), r(a - 2) and r(a - 3). All search lanes share this window. The first full window is r(0) to r(3) in step 7, based at r(1). The accumulators are 0 in step 8 and take one window per step up to step 260, whose window is based at r(253). Hypothesis h therefore gives outputs at 1 + k*S(h) samples after r(0) for every k with 1 + k*S(h) < 254, the first at mu = 0 on r(1).

Each output y(k), counted from k = 0 in the pass, is correlated with the preamble pattern p = (+1, +1, -1, -1) of period four outputs:

.. code-block:: text

   C = sum y(k) * p(k mod 4)                 (18-bit signed)
   Q = sum y(k) * p((k+1) mod 4)             (18-bit signed)
   c = C[16:5], every bit inverted if C < 0  (12 bits)
   q = Q[16:5], every bit inverted if Q < 0  (12 bits)
   metric(h) = c*c + q*q                     (24 bits)

So c is floor(C / 32) for C >= 0 and floor((-C - 1) / 32) for C < 0. C and Q are the two quadrature components of the pattern's fundamental, so the metric, about (C^2 + Q^2) / 1024, does not depend on the phase at which the preamble was sampled. At most 253 outputs of magnitude 512 keep C^2 + Q^2 below 2^34, so the metric never needs more than 24 bits.

The sums are complete in step 265. Search lane j is squared in step 265 + j and compared in step 266 + j, so the lanes are compared one per step in hypothesis order, a pass takes 266 + SEARCH_LANES cycles, and the next pass starts in the following cycle. A search takes ceil(16 / SEARCH_LANES) * (266 + SEARCH_LANES) cycles from its start to the result, counted from step 0 of its first pass to the cycle in which the result is on the partition's ports (4272 cycles with one search lane). At the end of the search the hypothesis with the largest metric wins (the lower index on a tie), and the partition pulses sts_search_valid for one cycle with sts_search_index = h and sts_search_metric = metric >> 12 (bits 23:12). Index and metric are held until the next result.

The estimator compares sts_search_metric with SEARCH_THRESHOLD (Search results), so the threshold is in units of 2^22 of C^2 + Q^2 and grows with the square of the preamble's amplitude and of its number of outputs. The noiseless 2T preambles of the test signals, searched with a hypothesis at their spacing, give 1,292 to 1,301 at spacing 10/9, 282 to 288 at spacing 2.5 and 27 to 30 at spacing 8. For these preambles, at any sampling phase and with SEARCH_STEP between 0.2% and 1.2% of the spacing, the reported hypothesis lies within 0.75% of the preamble's spacing up to spacing 4, within 1.35% up to spacing 6 and within 2% up to spacing 8. Above spacing 6 about 3% of the results lie outside the 1.5% pull-in, always on the short side, because a hypothesis with one more output in the pass gains about 1/n of a metric of n outputs.

A sample on adc_data in cycle c is on the partition's adc_data in cycle c + 1 and in the capture register in cycle c + 2, and the buffer writes it at the end of cycle c + 2. The swap takes effect at the edge that loads word 255 into the capture register, so with no search running capture is continuous. For a buffer whose word 0 was on adc_data in cycle c, the swap is in cycle c + 256, search_enable is read in cycle c + 257, the search starts in cycle c + 258, and the result is on sts_search_valid in cycle c + 258 + ceil(16 / SEARCH_LANES) * (266 + SEARCH_LANES), which is c + 4530 with one search lane. A full capture buffer swaps at the end of the cycle in which the result is reported. Clearing capture_enable while a buffer is full discards its contents. A BIST hold or a clear of search_enable voids the search in progress, and no result is reported for it.

Rate estimator
--------------

The estimator runs in the sample domain and sends the common spacing and the gain codes to every partition in every cycle, each from a register of the top.

Seed
~~~~

A velocity word v with vel_valid sets the bin b = v[15:8] and the weight w = v[7:0]. The estimator reads gain-schedule entries b and b1 = min(b + 1, 255), and it issues a read in every cycle. For b = 255 the upper entry is entry 255 again, and the seed is held there. With nominal spacings N(b) and N(b1):

.. code-block:: text

   seed = N(b) + (((N(b1) - N(b)) * w) >>> 8)

The gain codes come from entry b. A seed starts when its read of entry b is granted, and its next granted read is entry b1 of the same word. An AHB access that takes the port delays a read by one cycle. A newer word replaces a word whose seed has not started. Once the seed has started, a newer word waits until that seed has been applied, and then the newest waiting word is seeded.

Refinement
~~~~~~~~~~

Every 256 cycles, with n locked lanes over the block (from the partitions' sts_lock) and R the sum of their integrators (the four sts_integ_sum):

.. code-block:: text

   if n > 0 and refine_shift > 0:
       avg    = (R * round(65536 / n)) >>> 16
       offset = offset + (avg >>> (refine_shift - 1))

With no lane locked the offset holds, so unlocked lanes never pull the common rate and the rate is carried through a dropout. The common spacing is

.. code-block:: text

   C = seed + offset, saturated to 0x100000 .. 0xFFFFFF

A new seed keeps the offset while any lane is locked and clears it when none is.

Search results
~~~~~~~~~~~~~~

A result of partition g is accepted only when its metric is at least SEARCH_THRESHOLD and no lane of the block is locked. The estimator then sets the offset so that C equals S(index), with SEARCH_BASE and SEARCH_STEP from its own copy of those registers. Results from several partitions in one cycle are taken in partition order, the last one winning.

Hold, reset and an unloaded table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a sample reset, C is 0x200000 (the seed is 0x200000 and the offset 0) and both gain codes are 0, so the loops are open. gs_not_loaded resets to 1 and is set again when BIST starts. While it is 1, and while the BIST hold is set, the estimator keeps C and the gain codes, does not seed, and ignores the SRAM. Software loads the table and then writes gs_not_loaded to 0.

Estimator timing and order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the port signal is present.

- A velocity word on vel_word in cycle 0 reaches ctl_spacing and both gain codes in cycle 16, and the partition input registers in cycle 17. Each cycle in which an AHB access takes the SRAM port during the seed's reads adds one cycle. The seed's multiply by w takes eight shift-and-add cycles.
- For a word in cycle 0 the first granted read of the seed is entry b in cycle 2 and the second is entry b1 in cycle 3, and only these two count for the seed. The estimator goes on reading in every cycle, but other reads are not used. A newer word waits if it is on vel_word in the cycle before the grant of entry b or later, which with the port free and no seed in progress is every newer word from cycle 1 on.
- The seed register takes the seed at the end of cycle 14. A new seed keeps or clears the offset by the number of lanes locked in sts_lock in cycle 13.
- EST_STATUS bit 8 is 1 from cycle 2 and reads 0 from cycle 16, the cycle in which ctl_spacing holds the seed, unless a newer word is waiting. It reads 0 while C does not yet hold the seed only when a hold starts in cycle 15, and C then takes the seed when the hold ends.
- A refinement samples n and R in the cycle in which the 256-cycle counter reads 255, from sts_lock and sts_integ_sum as they stand in the cycle before, and the new common spacing is on ctl_spacing 21 cycles later. The counter starts at 0 when the sample reset is released.
- An accepted search result on sts_search_valid in cycle r is on ctl_spacing in cycle r + 5, and EST_STATUS shows it from cycle r + 1. Acceptance tests n as registered from sts_lock one cycle earlier.
- A velocity word that arrives while gs_not_loaded or the BIST hold is set is kept, and its seed completes after the hold ends. A seed that is reading or in its multiply when a hold starts is dropped, and the newest word is read and seeded again after the hold. A seed already in the seed register reaches C and the gain codes when the hold ends. While the estimator holds, the offset does not change. An offset update made in the cycle before a hold starts reaches C when the hold ends. A hold that starts after a search result is accepted but before its target reaches the offset drops the target, while EST_STATUS bit 20 and bits 19:16 still report the result.
- Outside a hold, a seed that has started always completes and is applied. A newer word waiting for the seed of a word in cycle 0 has entry b read in cycle 15 and its seed on ctl_spacing in cycle 29, so a new word is seeded within about 16 cycles of the previous seed and a steady stream of words, even one every few cycles, never holds the spacing still.
- The offset saturates to -2^24 .. 2^24 - 1. When several offset updates fall in one cycle, the seed's clear goes first and a search target that meets a seed load is applied in the next cycle. A refinement that meets a search target is dropped. One that meets a seed load is added to the offset where the seed keeps it, and dropped where the seed clears it.

Gain schedule
-------------

One 256x32 single-port SRAM in the sample domain. Its port is shared between the estimator's reads and AHB accesses, which arrive over the four-phase handshake and take one cycle each. While the BIST hold is set the SRAM is owned by BIST and every AHB gain-schedule transfer is answered with ERROR.

AHB-Lite slave
--------------

The slave is in the fabric domain. HREADYOUT and HRESP are registered outputs loaded from the address-phase signals at the ports, so a fabric register write takes no wait state and a read takes two, which lets a write land before a read that follows it. Sample-domain registers and the gain schedule are reached over a four-phase request and acknowledge handshake whose acknowledge resets to 0, with wait states until it completes. ERROR is the usual two-cycle response (HREADYOUT 0 then 1, HRESP 1 in both).

Sample-domain registers are written to the partitions as 16-bit configuration writes broadcast in one cycle. SLICER, LOCK and SEARCH_BASE take two writes in consecutive cycles, low field first. LANE_ENABLE is one write in which partition g gets bits 4g + 3 to 4g. Writes to read-only sample registers go through the handshake and are ignored. Addresses 0x128 to 0x1FC, 0x300 to 0x3FC and 0x800 upwards are unmapped and read 0 with OKAY after two wait states. A BIST_CTRL write of 1 raises the start request for three clk_fab cycles. After ahb_hresetn is released the first sample-domain request is raised in the fourth clk_fab cycle at the earliest, so a stale acknowledge of an abandoned transfer is never taken.

The sample-reset flag is the band's sample reset taken as data by a two-stage clk_fab synchronizer, and only the synchronizer's output is used in the fabric logic, so both its assertion and its release reach the logic through the two stages. ahb_hresetn resets the synchronizer to clear, and the flag follows the sample reset again from the second edge after release, before the handshake release lets a request out. While the flag reads 1, a sample-domain transfer in progress ends with ERROR, and each new one and each BIST_CTRL write is answered with ERROR. A BIST_CTRL write in the first three cycles after ahb_hresetn is released is answered with ERROR as well, since the flag is not yet valid there. A sample-domain transfer accepted in the two cycles before the flag reaches the logic waits and then receives ERROR.

The request is raised only on entry to the wait for the acknowledge and held only during that wait, so every way to ERROR or to the idle state withdraws it. The held address, write flag and write data have no reset and load only with a new transfer outside ahb_hresetn. The sample side's read data and error have no reset either and load only when an access finishes. Each is therefore stable whenever the other domain can still take it, within the limit on ahb_hresetn given in the Interface, section Resets.

Memory BIST
-----------

A March C- engine in the sample domain tests all nine SRAMs at once through their BIST ports, with a solid background:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It broadcasts hold, enable, operation, address and background to the partitions. bist_en rises four cycles after hold and the first operation follows one cycle later. bist_en falls two cycles after the last operation, hold falls four cycles after bist_en, and done rises eight cycles after hold. These gaps keep every access out of the cycles around an A_BIST_EN change. A full run takes 2,578 cycles from hold to done, and starts are ignored for 32 cycles after done. A partition registers them once and drives both capture buffers; a comparator checks each read two cycles later and sets a sticky fail flag, cleared by bist_clear at the start. The gain schedule is checked at the top. BIST starts from BIST_CTRL or from the TAP, each through a synchronizer into the sample domain. Its sequence is: hold, then enable four cycles later, the March elements, enable off, hold off four cycles later, and done eight cycles after that, once the last fail flag has returned. Done and the fail flags go to STATUS, loaded on the synchronized done, and to the TAP's status register.

Test access port
----------------

An IEEE 1149.1 TAP on tck with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0010
     - 32 bits, 0x1A5FE001; selected after reset
   * - BIST_CTRL
     - 1000
     - 1 bit, captures 0; Update-DR with 1 starts BIST
   * - BIST_STATUS
     - 1001
     - 10 bits: bit 0 done, bits 9:1 fail per macro
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Partition floorplan
-------------------

The partition is sized from its synthesized netlist. Once the synthesis buffers are removed, the standard cells take 397,002 um2 (34,435 cells, 2,092 of them flops) and the two capture buffers 98,977 um2 (416.64 x 118.78 um each). Scan flops and timing repair added 11.8% on the first netlist, so the plan allows 15% and leave the clock tree to the margin of the utilization band.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis
     - 397,002
   * - scan and repair allowance (15%)
     - 59,550
   * - capture buffers
     - 98,977
   * - total
     - 555,529

At 53% the core needs 1,048,168 um2. With a 2:1 aspect ratio, the height rounded up to whole rows of 3.78 um and the width to ten sites of 0.48 um, the core is 1444.80 x 725.76 um (192 rows). The die adds ten sites on the west and east and one row on the north and south, so the partition is 1454.40 x 733.32 um. This is 15% more than the first estimate of 1350 x 675 um because the synthesized cells are larger than estimated. The outline is frozen at this size because the top is built around it.

These measures keep the partition within the floorplan check's 53 +- 3% without touching the function or the outline:

- The capture buffers' tied inputs (the write masks A_BM and A_BIST_BM, in pairs 1.4 um apart, and A_DLY) share a tie cell in groups of up to eight pins within 15 um, where repair_tie_fanout gives every pin its own: 34 tie cells for 130 pins.
- The clock tree's leaves are sg13g2_buf_4 (14.5 um2) rather than sg13g2_buf_8 (23.6 um2), and the tree builder adds no dummy loads.
- After the tree's repair and after the repair at global route, cells off the critical paths go down in size where their slack allows (repair_timing -recover_power).
- A capture-buffer input whose driver lies far away gets an sg13g2_buf_2 in front of it, an output keeps its sg13g2_buf_4.

On the candidate scratch build of runs/r042 the routed partition holds 486,916 um2 of standard cells and 98,977 um2 of capture buffers, 55.9% of the core.

- The capture buffers sit side by side in R0, flush with the north edge of the core, so their pins face south into the core. Each has a 20 um keep-out halo and the pair is centred.
- adc_data is on the west edge and det_data, det_valid and det_lock on the east edge, lane 0 at the north end and each lane's det_data followed by its valid and lock. Every other port is on the south edge (the band side) on Metal4, each under a free TopMetal1 track (see Band pin plan below), clk_smp on the free track nearest the middle, then ctl_* and sts_* from the west and the rest after them.
- Signals route on Metal2 to Metal5. Tracks are laid on the site and row pitch (0.48 and 0.42 um) because the platform's tracks miss the cells' pin grid.

Band pin plan
~~~~~~~~~~~~~

The nets of u_group0 reach the band over u_group1, and those of u_group3 over u_group2. Each partition has 150 pins on its band edge (149 signals and clk_smp), so 150 nets cross each of u_group1 and u_group2. Over a partition the top may route only on TopMetal1, which runs north to south there, and only between the partition's supply stripes.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - TopMetal1 track pitch
     - 3.28 um (1.64 um wire and space)
   * - stripe pitch (VDD and VSS together)
     - 19.68 um
   * - free tracks in each gap between stripes
     - 3
   * - gaps between the outermost stripes
     - 72
   * - free tracks over a partition
     - 216
   * - nets crossing u_group1 or u_group2
     - 150
   * - spare tracks
     - 66 (31%)

A track is free when its wire clears every stripe by one spacing. The strips between the partition's edges and its outermost stripes are closed at the top, so tracks there are not counted. In the first top routes (runs/r013_top_back_end_3.rst) the band-edge pins were grouped by bus, 6.24 um apart, so the TopMetal1 columns over the bus ends filled and about 150 nets had to spread sideways in the 37.8 um channel, which has no room for them. Every band-edge pin therefore sits under its own free track, placed by flow/track_group/band_pins.tcl from the stripes and tracks of the built grid, and spread evenly over the 216 tracks in bus order. The pins of u_group0 and u_group1 share x positions, so a net of u_group0 runs straight down over u_group1 and leaves TopMetal1 in the band beside the matching pin of u_group1. The floorplan check fails any band-edge pin that is not under a free track.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port except clk_smp is registered inside the partition, and every top net to or from a partition starts or ends at a top register, so each boundary path runs from register to register within one clk_smp period of 7.14 ns. The clock tree brings the partition's registers and the top's registers to the same arrival, and the budgets count from that mean arrival. The top takes 60% of the period (4.3 ns), because the nets to u_group0 and u_group3 cross a neighbouring partition on TopMetal1. The partition keeps the remaining 2.84 ns, less 0.2 ns of uncertainty, for an input buffer and setup or for clock-to-output and an output buffer. Every partition input therefore has an input delay of 4.3 ns max and 0 ns min, and every output an output delay of 4.3 ns max and 0 ns min. rst_smp_n ends at the partition's one release register under the same input delay. In shift mode the same share gives 24 ns of the 40 ns period, which also covers the scan chains that run from one partition straight into the next.

Partition grid
~~~~~~~~~~~~~~

The partition is expected to draw about 45 mW at the typical corner (38 mW from the placed netlist at 20% activity without a clock tree, and 7 mW for the tree), which is 32 mA for the standard cells and 6.3 mA for the capture buffers on each supply net. The partition's share of the drop is 0.4% of 1.2 V, or 4.8 mV per net.

The cells are fed over Metal1 rails (0.44 um, 0.307 ohm/um) from TopMetal1 stripes through a via stack at every crossing. Between stripes of the same net at pitch P the rail drop midway is i r (P/2)^2 / 2, and each stack carries i P. The stacks are two cuts per via layer, so they do not close the Metal2 and Metal4 tracks under the stripes, which makes a stack about 42 ohm.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - stripe width
     - 8.20 um
   * - VDD to VSS spacing
     - 11.48 um
   * - pitch per net
     - 39.36 um
   * - width covered
     - 41.7%
   * - rail drop (estimate)
     - 0.02 mV
   * - stack drop (estimate)
     - 0.43 mV

The budget alone would allow a pitch of about 330 um, so it does not set the stripes. The top does, because it routes TopMetal1 signals over the partition on a 3.28 um grid and carries the vertical supply current in these stripes. Each stripe edge is 2.46 um from a track centre, so a stripe blocks four track positions and each gap leaves three tracks free. The capture buffers bring VDD!, VDDARRAY! and VSS! up on Metal4 only. Metal5 straps (4 um wide at a 20 um pitch) cross those pins and meet the stripes, and VDDARRAY! is tied to VDD. The supply pins of the partition are the TopMetal1 stripes.

Top floorplan
-------------

The top is sized from the partition abstract and derived again by the floorplan script whenever the abstract changes. The four partitions are stacked north to south as u_group0 and u_group1 (R0), the band, then u_group2 and u_group3 (MX), so that every band-facing edge points at the band and the west and east edges keep their direction.

- Width: the partition plus two 60 um margins, rounded up to the site.
- Channels: a partition height plus at most 40 um, rounded down to the row, which gives channels of about 38 um.
- Band: 420 um rounded to whole rows. It holds the gain-schedule SRAM, mirrored (MX) so that its pins face north, its top edge a third of the band below the band's north edge, and the top's logic.
- Height: one spare row at each end keeps the outermost rails and their via stacks inside the die.

With the first abstract this gave a die of 1579.2 x 3451.14 um, against a first estimate of 1470 x 3300 um. The top's standard cells fill about 20% of the band less the SRAM.

The top continues the partition stripes through the band, the channels and the margins, so the vertical mesh is continuous at 328 um of TopMetal1 per rail over the die width. TopMetal2 carries power only: 10 um straps per rail on a 100 um pitch, and one 20 um strap per rail along the north and south edges. The rails join the stripes through stacks of two cuts per via layer, as in the partition. The gain-schedule SRAM gets 2 um Metal5 straps on a 22.48 um pitch across its Metal4 supply pins, joined to the band's TopMetal1, with VDDARRAY! tied to VDD. Signals route up to TopMetal1 between the stripes, and over a partition the top's TopMetal1 carries only the nets of the partition beyond and the clock.

Over a partition the top has no horizontal layer: Metal1 to Metal5 are the partition's, and TopMetal1 runs north to south between its stripes. A top net can therefore turn only in the band, in a channel or in a margin, and every net between the north or south edge and the band runs through a margin (architecture, floorplan and grid).

- Margin repeaters. Each net that joins pins in one margin beside a partition (a north or south port, or a port register placed near it) to pins in the band or in one channel gets a chain of sg13g2_buf_4 repeaters in that margin, at most 250 um apart, the last one in the band's or channel's corner, when its pins in the margin lie within 550 um of each other and its run there is at least 275 um. The chains use twelve lanes 4 um apart across the margin's width, and their last repeaters are spread over four rows. The 1,510 um from a north pin to the band take seven repeaters. Without them, repair put its repeaters on the straight line over the partitions, and the legalizer moved them into the band's top row and into the margin beside u_group1, up to 500 um sideways; their nets crossed u_group1 sideways and left the router's shorts of back ends 4 and 5 (runs/r018, runs/r020). A step is routed on Metal2 when the router takes the margin's vertical layer for it, and the antenna ratio of the next repeater's sg13g2_buf_4 input (0.3146 um2 of gate) grows with the step: 341.86 on a 537 um run (runs/r026) and 320.07 on a 500 um step (runs/r041), against 200, which the antenna rounds did not mend because their diodes joined above Metal2. A 250 um step reads about 160. An sg13g2_buf_8 (0.7254 um2) would also ease the ratio, but on the same placement it raised the first global route's overflow from 3 to 81 gcells (runs/r027).
- Cells over a partition. Any cell that repair leaves over a partition (a repeater on a net that crosses it on TopMetal1) is moved straight north or south to the nearest row outside it, keeping its x, before the next legalization.
- Band logic. The band's modules, the AHB-Lite slave among them, stay inside the band: after global placement and after each legalization that follows a repair, their cells that lie outside are moved three rows inside the band's nearer edge and legalized again. The slave's buffers and delay cells stay where repair puts them, since they stand on its port nets, which run down the margins from the north edge. At the band's north-east corner, where the velocity registers, the rate estimator and the north-east bus meet, 39 rate-estimator cells had been legalized into the margin beside u_group1, and 161 nets climbed the east margin there against about 100 higher up.

- TopMetal1 for the global router. The global router reads fewer TopMetal1 resources over a partition than its free tracks give (95,608 on back end 7's tree, where three tracks in each gap would give about 135,000), so it sends u_group0's and u_group3's nets round the margins, and where the margin beside the band's corner is full it has twice taken a net up a TopMetal1 column and back west on Metal5 through u_group1 (net1035 in runs/r022, net1102 in runs/r025). While it runs, TopMetal1 gets tracks at half the pitch and half the capacity, and the real tracks are put back for the detailed router.
- Bridges. A net whose pins lie below and above one partition and whose global route still runs through it below TopMetal1 gets new guides before the detailed route: a TopMetal1 column over the partition with a free track, the nearest to its pins, joined to each pin's gcell in the pin's own row. Nets that only cut a partition's corner in a straddling gcell are left to the detailed router, which routed them in back ends 7 and 8.
- A gap for each rule net. The clock tree's trunk nets carry the tree builder's non-default rule, which doubles TopMetal1's spacing to 3.28 um, so over a partition such a net fits only on the middle track of a gap between two stripes and takes the whole gap, where the global router counts one track. In release run 2 the clk_fab root net (net2530) crossed u_group1 in a gap beside two other nets, and the detailed router left 36 markers on it and its neighbours after 20 iterations (runs/r026_release_run_2.rst). Before the detailed route, each rule net that crosses a partition therefore gets new guides on the middle track of a gap that no other net crosses, the one that adds the least wire along its pin rows; net2530 moves to x = 343.72 um, about 200 um of Metal5 longer.
- Routing over the gain-schedule SRAM. The SRAM is 416.64 um wide, and its pins lie on Metal2 along one long edge. Over it, Metal2 and Metal3 are the SRAM's, its Metal4 holds its supply stripes every 11.24 um with blockages between them, and Metal5 carries the grid's straps, so TopMetal1 is the only layer that crosses it north to south. Metal4 over it is closed by an obstruction before the global route, so that the detailed router keeps to the global router's view, which counts TopMetal1 over the SRAM as full. The placer puts the logic that the SRAM serves (the sample registers, the gain schedule's read registers, the memory BIST and the AHB-Lite slave) in the third of the band above it, beside the north-edge ports, so the SRAM is mirrored and its pins face that logic. With the pins on the south edge (R0), about 60 nets crossed it north to south on TopMetal1, among them 28 read-data nets from the pin buffers to the read registers above it, and the detailed route left 2 to 6 TopMetal1 shorts there on some placements (runs/r035, runs/r041). Mirrored, the read and write nets stay on the north side, and the nets that still cross it are rate-estimator and sample-register nets between logic above and below it (44 on TopMetal1 in runs/r042's trial build). Moving the SRAM up under u_group1 with a 40 um channel free of cells routed clean on three builds, but u_group1's sts_integ_sum pins (x = 740 to 957 um) lie over the SRAM's span, and their nets to the rate estimator's integrator sum then had to go round it, so sign-off failed setup by 0.208 ns (runs/r035).
- Antennas. Repair runs on the global routes (jumpers first, then diodes) with a ratio margin of 30%, before the detailed route, which then routes the diodes' nets with everything else. Rounds after the detailed route take only what is left, because each of them reroutes whole regions: in back end 7 three such rounds took the route from 8 markers to 47 (runs/r022).

- Timing ECO on the routed top. The routed database is extracted as sign-off extracts it, and the ECO stage then grows a clock buffer whose register clock pins read over 0.20 ns of slew at the slow corner (about 0.12 ns at the typical corner on the leaf that needed it, against 150 ps), resizes cells on paths that miss setup by up to 0.04 ns of margin, and puts a delay cell in front of each pin whose hold slack at the slow or fast corner lies below 0.03 ns. On the scratch back end of runs/r025 the extraction read hold -0.053 ns on a scan-data pin where the global route had read at least +0.096 ns, so hold is judged again after extraction.

A margin is 60 um wide, of which the three TopMetal1 stripes take 24.6 um of TopMetal1, leaving four TopMetal1 tracks. Up to release 1.0 the top's via stacks from the rails to the stripes were as wide as the stripes, which closed Metal2 and Metal4 under them and left about 70 tracks of each. From release 1.1 they are two cuts per via layer, as in the partition, and the margin keeps about 115 Metal2 and 115 Metal4 tracks. On the top rebuilt in runs/r033 this took the global router's Metal2 resource from 116,216 to 171,388 and its Metal4 resource from 160,261 to 240,622, and the first global route's overflow from 21 gcells over a partition and 9 elsewhere to 0 and 1. The east margin carries the north-east bus (32 read-data bits, two response bits and 17 velocity bits), the port registers' clock, scan, reset and enable nets of u_group0 and u_group1, and the south-edge scan outputs on the other side of the band; the west margin the AHB-Lite inputs and the test inputs.

The chip grid feeds each rail at x = W/6, W/2 and 5W/6 on the north and south edge straps, six points per rail. The architecture estimated 90 to 120 um of stripe per rail across a partition for the top's 1.2%. The partition stripes give 303 um, about three times that, because their pitch is set by the top's signal tracks rather than by the drop.

Grid against the sign-off drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs of release 1.2 under the power virus (runs/r042; the figures per level stand in the integration notes, section Supplies, table Power and static IR drop) measure how much of each share the grid uses. The cell names and places below are read from that run's IR pictures (doc/images/ir_*_r042.png) and from runs/r043, which built the same layout again and traced the top's worst VDD rail.

- Partition: 1.27 mV (VDD) and 1.31 mV (VSS) at 44.6 mW, 0.106% and 0.109% of 1.2 V against its 0.4%, about a quarter of the share. The estimate above (0.45 mV in rails and stacks) is about a third of that; the rest is the drop along the TopMetal1 stripes from the partition's edges to its middle and the current of the capture buffers' pin buffers, in the row beside the capture buffers' halo where the worst VSS cell sits (capture_pin_buffer_5 at (520, 586) um). The worst VDD point is a rail at y = 446.04 um near the west edge that holds g_track[1]'s lane clock leaf buffer and Farrow registers (runs/r043). The stripes' pitch, set by the top's signal tracks, leaves the margin: the share would allow about four times the drop.
- Top: 6.91 mV (VDD) and 3.43 mV (VSS) at 209.9 mW with the six taps per rail, 0.576% and 0.286% against 1.2%, about half the share on VDD. Both worst cells stand in the east margin at the band's north-east corner: u_rate_estimator/clock_delay_leaf_6413200 at (1568, 1927) um on VDD and the clk_smp register-tree buffer clkbuf_5_28_1_clk_smp_regs at (1568, 1931) um on VSS. On the VDD picture most of the band lies in the three lowest of its ten steps (below 2.1 mV), so the figure is set by that corner rather than by the current crossing the stripes. A margin rail is joined to the margin's VDD stripe by one two-cut stack of about 42 ohm, and the worst cell's rail (y = 1927.80 um, shared by the rows on either side of the band's north edge) feeds four sg13g2_buf_16 buffers of the sample clock's register tree and four clock delay cells: 133.7 uA through that stack give 5.6 mV of the 6.9 mV (runs/r043; the same mechanism as in release 1.1, runs/r037). A second VDD stack per margin rail, or register-tree buffers spread over more rails, would lower it; neither has been tried.
- Both levels summed and scaled by 1.25: 0.852% (VDD) and 0.494% (VSS) against 2% per rail.

The grid was sized for the signal tracks, not for the drop, and the drop shows that this is safe: the summed, scaled drop uses about 43% of the 2% on VDD. A smaller stripe share would give the top more TopMetal1 tracks over the partitions, which the routing of u_group0's nets across u_group1 could use.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Each level places decap cells at the end of its global-route stage, after that stage's repairs, pin buffers and antenna diodes and before the first detailed route. Decap placed into a routed block breaks Metal1 spacing (M1.b) in this kit, while the router keeps clear of decap that is already there. The global-route stage is the last to change the placement before the router, so its database carries the decap and the route stage stays a routing stage.

The capacitance of each cell comes from the kit's netlists. scripts/decap_capacitance.py simulates them in ngspice at the typical corner (mos_tt), 1.2 V and 25 C, reads the capacitance from the supply admittance at 140 MHz, and writes the table that the flow reads.

.. list-table::
   :header-rows: 1

   * - cell
     - width
     - capacitance
   * - sg13g2_decap_8
     - 8 sites, 3.84 um
     - 35.47 fF
   * - sg13g2_decap_4
     - 4 sites, 1.92 um
     - 17.92 fF

The target of each level is the capacitance that its logic switches in a cycle, P/(V^2 f), at sign-off's virus power of release run 4. A partition switches 232 pF at 46.8 mW. The top's own logic switches 152 pF, from the block's 217.8 mW less four partitions at 46.8 mW, and the whole block about 1.1 nF. These figures set the amount of decap. They are not a limit that sign-off checks.

The free row sites of a level are cut into segments at 40 um bins. Segments are taken in rings of 40 um around the level's hot spots, and within a ring by turns over its bins, so that the decap spreads evenly over each ring. Each segment takes sg13g2_decap_8 cells and then one sg13g2_decap_4 where four sites remain. No bin gives more than 60% of its free sites, so every bin keeps two fifths of them for the cells that later stages add near their pins. In the partition the hot spots are the Farrow interpolators (every 40 um tile with at least 20 of their cells, about half of the partition) and the rows beside the capture buffers' halos. At the top they are the band, the gain-schedule SRAM and the port registers in the margins. The top also keeps decap out of the places where its ECO adds cells. These are 20 um around the SRAM's A_MEN, A_BIST_DIN and clock pins beyond its keep-out, 20 um around each partition's clock pin and the register tree's root buffer, and 15 um around the test_mode port's driver. Decap is placed FIRM, and global_connect joins it to the rails. Each level writes 9_decap.txt with the cells, the capacitance against the target and the share of free sites left.

Cells added after the first detailed route find their sites as follows.

- Antenna diodes. repair_antennas puts a diode beside its gate, avoiding FIRM cells, and legalizes it. With the reserve, the route stages placed 7 diodes in the partition and 43 at the top without a placement failure. With every free site taken, legalization stops the stage with DPL-0036.
- ECO cells. Before legalization, the ECO removes every decap that a new or resized cell overlaps, so that the cell keeps its site. On the partition's global route, 24 of 30 test cells (20 buffers grown to sg13g2_buf_16 and 10 delay cells dropped onto decap) stayed where they stood, and 43 decap cells gave way. The other six also overlapped logic and were moved by up to 19 um. Without the removal every one of them moved. In the top's ECO no decap had to give way. Its 40 clock delay chains found free sites, the test_mode driver grew to sg13g2_buf_16 where it stood, and the 8 delay cells at the SRAM's A_MEN and A_BIST_DIN pins lie 11 to 17 um from them.
- Legalization. detailed_placement leaves FIRM decap in place and warns DPL-0037. remove_fillers must not follow, because it removes the decap with the fill. PLACED decap would be moved under the routed wires.

The finishing stage fills the sites that are left with plain fill cells.

A build of this flow gave the figures below, the partition to its finished database and the top, on that partition's views, through its ECO stage. The partition's route stage took 20 minutes on four threads with one antenna round (7 diodes), the top's 15 minutes with three rounds (43 diodes), and both detailed routes ended without a marker. The partition's global route with its decap removed routed in 19 minutes, its first detailed route in 10.7 minutes against 12.2 with the decap, through the same 7,007 violations after the first pass, the same antenna round and 0 markers. Every diode found a site without a placement failure.

On the finished partition, signoff's placement, grid, antenna, routing, LVS and DRC checks passed, so the kit's deck finds no Metal1 spacing fault beside the 7,238 decap cells. The top's route kept one antenna net, a long Metal2 run into a margin repeater, the open weakness that the README lists under Status, which the ECO stage's antenna round took. Both ECO stages ended with 0 markers and no antenna net.

.. list-table::
   :header-rows: 1

   * - level
     - decap_8
     - decap_4
     - placed
     - target
     - free sites left
     - least left in a bin
     - router markers
   * - track_group
     - 5,837
     - 1,401
     - 232.1 pF
     - 232.1 pF
     - 80.8% of 241,787
     - 40.0%
     - 0
   * - asfe
     - 4,082
     - 391
     - 151.8 pF
     - 151.8 pF
     - 93.2% of 443,818
     - 40.0%
     - 0

Clocking and scan
-----------------

clk_smp enters on the west edge at the band's height. Inside a partition it enters at the middle of the band-facing edge and is built as a tree with clusters of at most eight sinks, because the kit's Liberty limits every pin to a fanout of eight, clock pins included. Each leaf is an sg13g2_buf_4, and the builder adds no dummy loads. The lane, search, capture and BIST clock gates (sg13g2_slgcp_1 behind the clock_gate wrapper, test enable on scan_en) sit inside that tree. On the first routed partition the mean insertion delay is 1.815 ns at the slow corner, 1.135 ns typical and 0.759 ns fast, and the registers' arrivals spread over 0.415 ns at the slow corner.

The top's clk_smp structure has one root and two trunks. The root is the clk_smp port buffer on the west edge at the band's height. From it the tree builder makes a register trunk for the band and the margins (an H-tree over the top's registers, with leaf clusters of at most eight sinks within 100 um, since without that limit one leaf net joined ADC port registers 700 um apart in a margin) and a macro trunk to the four partition clock pins and the gain-schedule SRAM's two clock pins. Each partition pin must be reached early by the partition's own insertion delay, which the top reads from the partition's Liberty (the max_clock_tree_path of each corner) and from the partition's latency summary, so that every register and SRAM clock pin of the flat design lies within 0.7 ns at each corner.

- The macro trunk reaches u_group1 and u_group2 across the band's edge, and u_group0 and u_group3 over their neighbour on TopMetal1, so its branches differ by the length of a partition.
- Delay buffers (sg13g2_buf_4, about 0.15 ns each at the slow corner with their wire) stand in front of each partition pin. The tree stage places them from placement estimates.
- The top's registers are balanced among themselves in groups, a group being the registers that one cell drives. At the tree stage, on placement parasitics, every group earlier than the latest less 0.05 ns gets up to three delay buffers in front of its register pins, in up to six rounds. Once the nets are globally routed the groups spread again (0.225 ns after the tree, 0.648 ns on the global routes in back end 6, the band late and the margins beside u_group3 early), so there the groups later than the mean first lose delay buffers from the tree stage, and then the early groups get new ones in two rounds.
- Once the nets are globally routed, the balance is measured again on routed parasitics at the slow corner. A partition that comes out late first loses delay buffers, keeping one in front of its pin to drive the long net. Then the latest of the four partitions and the top registers sets the target, and every earlier one gets delay buffers: a partition at its clock pin, the top registers at the root of their trunk, and the SRAM clock pins together with the top registers. Up to three rounds run, each followed by an incremental global route.
- The balance is struck on global-route parasitics, and the extraction moves it. In release run 2 the top registers' clock arrival at the slow corner read mean 3.984 ns on the global routes and 3.653 ns on the finished database, while the partitions' registers moved from +0.008 to +0.104 ns to +0.238 to +0.347 ns from the top mean. On the path to adc_q[20] the same 24 buffer stages take 4.097 ns on the global routes and 3.494 ns extracted: the global-route estimate overstates the capacitance of the top's long clock nets by about 25 to 30% (runs/r026_release_run_2.rst). The flat skew came out 0.847 ns at the slow corner against 0.7 ns, and flat hold -0.002 ns on the ADC port registers into u_group0. A calibrated estimate does not serve: per group of top registers the extraction is 0.17 to 0.58 ns earlier than the global routes (0.33 ns on average), and with the global-route estimate's capacitance scaled by 0.7 the top registers still spread over 0.27 ns against 0.51 ns extracted (release run 2's 9_global_route.odb, read again).
- The balance is therefore struck a second time on the routed top, as the first step of the ECO stage (flow/asfe/eco.tcl). The routed database is extracted as sign-off extracts it; every group of top registers clocked more than half a step (0.13 ns) before the top mean gets up to three delay buffers in front of its clock pins, and the top tree's root buffer, with the SRAM's clock pins, gets as many delay buffers (0.15 ns each) as bring the top mean to the partitions' mean less 0.05 ns. The changed nets are routed again (10_balance.odb), and the timing repair then works on a second extraction. On release run 2's layout with commit 31eab3c's route (scratch back end asfe_b1 of runs/r027) it put 33 groups and the root behind 36 chains of delay buffers, and the extraction then read the top registers at min 3.713, mean 3.939, max 4.087 ns at the slow corner, the partitions' registers at -0.049 to +0.054 ns from that mean, and the flat estimate at 0.469 ns (0.802 ns before). Release runs 3 and 4 (runs/r028_release_run_3.rst, runs/r029_release_run_4.rst) made the same layout; their own flat skew check reads 0.592 ns at the slow corner, 0.387 ns typical and 0.299 ns fast, and flat hold +0.143 ns at the slow corner (release run 2: 0.847 ns and -0.002 ns).
- clk_fab and tck have their own small trees. The TAP's registers are kept in the band with the rest of the band's logic, so the tck tree never crosses a partition. Both trees have too few registers for the builder's clusters, so an H-tree buffer can drive registers spread along the band: in back end 7 a sg13g2_buf_16 of tck drove six TAP registers over 0.214 pF of wire, 156 ps of clock-pin slew at the typical corner against 150 ps (runs/r022). The tree stage therefore splits each leaf of these two clocks whose registers lie more than 100 um apart along x into groups of at most 100 um, each behind its own sg13g2_buf_4, and hold on the added delay is repaired with the rest.

Each partition has eight scan chains of 261 or 262 flops, stitched by location. The top threads them through u_group0 to u_group3 in the RTL, so top chains 0 to 7 cross all four partitions, and it adds chain 8 (its clk_smp registers), chain 9 (clk_fab) and chain 10 (tck), so no chain mixes clocks. No chain ends on a synchronizer's first stage, and no lock-up latch is needed inside a partition because every flop there is on the same clock edge. The TAP's falling-edge tdo register sits second in chain 10, after one rising-edge flop. It takes that flop's bit half a cycle after it was launched and passes it on half a cycle later, so the chain has one shift cycle fewer than flops and needs no lock-up latch. At the head of the chain it took scan_in at the falling edge, which the scan port's budget of half a period leaves no time for.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only ECOs. Every cluster holds the same fifteen cells, 241.3 um2 in all.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - connection
   * - nand2_0, nand2_1
     - sg13g2_nand2_1
     - inputs low, output open
   * - nor2_0, nor2_1
     - sg13g2_nor2_1
     - inputs low, output open
   * - inv_0, inv_1
     - sg13g2_inv_2
     - input low, output open
   * - mux2_0
     - sg13g2_mux2_1
     - inputs low, output open
   * - a21oi_0
     - sg13g2_a21oi_1
     - inputs low, output open
   * - buf_0
     - sg13g2_buf_4
     - input low, output open
   * - flop_0, flop_1
     - sg13g2_sdfrbpq_1
     - D low, RESET_B high, CLK on the domain's clock, SCD and SCE on the scan chain
   * - tielo_0 to tielo_2
     - sg13g2_tielo
     - 19 low inputs, 6, 6 and 7 to a tie cell
   * - tiehi_0
     - sg13g2_tiehi
     - both RESET_B pins

Instances are named after their cluster and role, such as spare_c05_mux2_0, and each tie net after its tie cell, such as spare_c05_tielo_1. No tie cell drives more than the eight pins that the kit's Liberty allows.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - clock
     - target points
   * - partition
     - spare_c00 to spare_c15
     - clk_smp
     - a 4 by 4 grid over the core, about 361 by 181 um apart, numbered row by row from the south-west
   * - top
     - spare_band_c00 to spare_band_c15
     - clk_smp
     - an 8 by 2 grid over the band, numbered in the same way
   * - top
     - spare_port_c00 to spare_port_c03
     - clk_smp
     - the centres of the port registers, ADC in the west margin and detector in the east, each split at the middle of the band, in the order south-west, south-east, north-west, north-east
   * - top
     - spare_fab_c00, spare_fab_c01
     - clk_fab
     - side by side about the centre of the AHB-Lite slave's logic (its cells other than buffers and delay cells, which repair adds on its port nets in the margins)
   * - top
     - spare_tap_c00
     - tck
     - the centre of the TAP's logic, counted in the same way

The 16 clusters take 3,861 um2 of the partition, 0.37% of its core, and the 23 clusters 5,550 um2 of the top.

The clusters are made in a stage of their own between global and detailed placement (5_spares at both levels). Each target point is computed from the globally placed database, and one that falls into a keep-out moves straight north, south, east or west to the nearest point where the whole cluster clears it. The keep-outs are the capture buffers' 20 um halo in the partition, and at the top the partitions and the gain-schedule SRAM with their halos and the channels, which stay closed until the stitch. A placed cluster keeps the later ones out, since two targets moved out of one keep-out can meet: on a trial floorplan with a channel free of cells above the SRAM (runs/r035) the two clk_fab clusters, whose target lay in it, were both moved to one point. Two partition clusters, spare_c13 and spare_c14, fall into the capture buffers' halo and move about 54 um south. The cells of a cluster are set down in three rows of 21.6 um around their point, and the detailed placement that follows legalizes them with the rest.

Each spare flop's CLK joins the net of its clock port, ahead of every clock gate, so the tree builder takes it as a sink of the ungated tree. Its SCD and SCE stay open until the stitch stage, which chains it by location with the other registers of its domain: into one of the eight chains in the partition, and into chain 8 (clk_smp), 9 (clk_fab) or 10 (tck) at the top. An ECO rewires a spare flop's D and Q only, so the chains stay whole.

The gates, the tie cells and the tie nets are dont_touch, so that repair_design, repair_timing, remove_buffers and repair_tie_fanout pass them by. The flops are not, since a dont_touch flop stops the tree builder when it connects CLK (ODB-0370). The tie cells need the protection because the flops lack it: with a cluster's tie cells unprotected, the partition's repair_tie_fanout gives each flop's D and RESET_B a tie cell of its own and removes the cluster's tiehi. global_connect skips dont_touch instances (ODB-0383), so the stage joins the supplies before it protects the cells. An ECO must take dont_touch off a spare gate and its tie net before it moves a pin (ODB-0370 and ODB-0372).

The spare check reads a level's database from detailed placement on and fails on a missing or changed spare, a tie cell that drives more than eight pins or pins outside its cluster, a missing dont_touch, a flop outside its clock domain or beside a built tree on the bare port net, and, once the chains are stitched, a flop on no chain or on another domain's chain. Timing repair after the stitch may size a spare flop up to sg13g2_sdfrbpq_2 on its scan path, which leaves it a spare, so the check notes that and passes. It writes a table of the clusters, their clock arrivals once the tree is built, and a text map.

Test signals
------------

The bench and the reference model drive the ADC with a tape signal of the target response. Symbols a(k) are +1 or -1 from PRBS-15 (x^15 + x^14 + 1, a 1 bit gives +1), with a seed of its own on each track. The target is b(k) = a(k) + a(k-1), with levels -2, 0 and +2. The signal is r(t) = sum b(k) p(t - k), with t in symbol periods and p a raised cosine with roll-off 0.25, truncated to 8 symbols either side. ADC sample m is taken at tau(m) = phi + sum over i < m of 1/S(i), and x(m) = clip(floor(60 r(tau(m)) + 0.5), -128, 127), so the level 2 maps to 120 codes and the detector level L to 480.

The gain schedule used in the tests follows spacing = (1120/9) / (vel_word / 256), so the top grade's spacing of 10/9 sits at vel_word 0x7000. The gain codes are kp = 11 and ki = 4 at the top grade and rise by round(1.4 log2(0.9 S)) at spacing S, to 15 and 8 at the lowest grade. With these settings the model locks a lane within about 550 cycles at the top grade, pulls in a rate error of about 1.5%, and never locks on an error of 3%.

The power virus drives every track with such a signal at spacing 10/9 at full scale, enables capture and search in every partition, and lets the estimator read the gain schedule in every cycle. Once all 16 lanes are locked it counts detector outputs over at least 2,000 cycles and prints ``FIGURE output_samples_per_cycle X``. The goal is at least 14.35.
