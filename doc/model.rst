RXEQ reference model
====================

The Python model in ``model/rxeq`` is the reference that every tile case in ``tests/cases`` is made from. ``rxeq.tile.TileModel`` follows the RXEQ interface specification bit for bit and edge for edge, so the testbench can compare every decision word, phase code, snoop word and register read of ``rxeq_tile`` cycle by cycle. ``rxeq.channel.Channel`` makes the ADC words that drive it.

Tile model
----------

A ``TileModel`` is advanced one rising edge of ``clk_dsp`` at a time. ``edge()`` takes the pin values held in the cycle before the edge, and ``outputs()`` returns the registered outputs as they stand after it, which is what the testbench samples before it drives the next line.

.. code-block:: python

   from rxeq.tile import TileModel, pack_word, DFE

   tile = TileModel(float_taps=4)
   for _ in range(4):
       tile.edge(rst_n=0)
   tile.edge(adc=pack_word([12] * 32), req=1, we=1, addr=DFE, wdata=0x4003)
   out = tile.outputs()

===============================  ==================================================================
Call                             Meaning
===============================  ==================================================================
``TileModel(float_taps=4)``      a tile with T floating taps (2 to 6) and every register unknown
``edge(rst_n, adc, ...)``        one edge with these pin values (``adc`` is the 192-bit word)
``outputs()``                    ``dec``, ``pi``, ``ack``, ``rdata``, ``snp`` and the flags
                                 ``dec_known``, ``pi_known``, ``snp_known``, ``reg_known``
``read_register(addr)``          value and known flag that a read would return now
``pack_word``, ``unpack_word``   32 signed samples to and from a 192-bit word, sample 0 in bits 5..0
``ADAPT`` .. ``TAP_WT``          register addresses
===============================  ==================================================================

The word captured at the t-th call of ``edge()`` (counting from 0) is word t, so every stage of the pipeline table is a fixed offset from the edge count. At each edge the model works through the stages from IN to INT, oldest word last, and every stage reads the bank, the integrators and the phase filter as they stood before the edge. A read is taken from that same state. Then the integrator and filter updates are applied, a write overrides them, and a reset overrides everything. ``reg_rdata`` is 0 whenever ``reg_ack`` is low.

Each word in flight is a small record that carries its samples, its u and v sums, the two tap-1 sums, its decisions and errors, the tap positions it sampled at PRESEL, the history bits that FLT selected, and its sign-product sums. Records older than the INT stage are dropped, except with ``TileModel(trace=True)``, which keeps them in ``tile.words`` for tests. The decision history is one 288-bit integer with the newest word at the top, so each floating tap takes its 32 history bits with a single shift.

The model runs at about 45 us an edge on one core with every tap adapting. Most of that goes into the floating-tap sum, which looks up the T history bits of each symbol in a table of 2^T sums, and into the serial resolution of the 32 decisions. The test ``test_edge_speed`` prints the figure.

Known flags
-----------

The datapath registers have no reset, and the bank holds no value before the first reset, so the model carries a known bit beside every value. A value the model cannot know is carried as 0. The rules are:

* Every register of the bank, every integrator, ``PI_I``, ``PI_A`` and the request register become known at a reset edge. A write makes the written register known.
* A datapath value is known when every register value it used was known. A tap that is known to be 0 makes the value it multiplies harmless, which covers the unknown history after power-up while the floating taps and h1 are still at their reset value.
* A decision whose carry ``d[n-1]`` is unknown is still known when both slicers agree. The chosen tap-1 sum, and so the error bit, still needs the carry.
* An integrator or the phase filter stays known across an update only if the enable, the step, the old value and the word's sum were all known. Once unknown, it stays unknown until a reset or a write.
* Before the first reset the request register is unknown, so ``reg_ack`` is not compared and the whole bank is treated as possibly written.

A word's flag is set only when all 32 bits are known. In the normal case, a reset and then traffic, the decisions are known from the word whose FFE-A stage falls after the reset edge, that is from word r-1 for a reset at edge r, and every output stays known from then on.

Note that a non-zero floating tap reads history up to 351 UI back. A weight that takes effect within 14 edges of the first reset edge can read decisions from before that reset, which are unknown. Those unknown words then feed later words through the same tap, so some words stay unknown until the next reset clears the weight. A four-state simulation of the RTL shows the same X. Case generators should therefore keep every floating tap at 0 for the first 16 edges after the first reset.

Channel
-------

``Channel`` sends seeded random NRZ symbols, or a given bit pattern, through a band-limited pulse with one pre-cursor and three post-cursors, adds one or two reflections between 96 and 351 UI (each a delayed, scaled copy of the pulse), adds Gaussian noise and quantizes to 6-bit two's complement with saturation. The defaults are a main cursor of 12 LSB, a pre-cursor of 0.12 and post-cursors of 0.40, 0.12 and 0.04.

Sample n is taken at time n plus the sampling phase, in UI. The phase is the caller's offset plus a drift of ``drift_ppm``. A closed-loop test calls ``set_phase_code(pi_code)`` after each edge, which moves the offset to code/256 UI and unwraps the 8-bit code, so a later phase moves the pre-cursor towards the main cursor. ``symbols(w)`` returns the transmitted symbols of word w as a 32-bit decision word, to count bit errors against ``dec_data``. Symbols, noise and the random reflections come from separate streams of the seed, so the words are the same whether they are taken one at a time (``next_word``) or in bulk (``words``).

Tests
-----

``python3 -m pytest tests/model`` runs the model tests in about 12 s. They check the DR-4 bound for every T from 2 to 6 with full-scale inputs at both polarities, the model against a plain symbol-by-symbol version of the same formulas under random traffic, writes and resets, the register access timing and the write that meets an integrator update, the known flags against a tile started from random state, adaptation on a channel with a reflection, and the closed phase loop.

The phase loop runs 20,000 words with every tap adapting, a 2 ppm drift, kp 7, ki 3 and c_target -4. Its results are:

=====================================  ==============  ==============
Result (words 10,000 to 20,000)        cgain 4         cgain 0
=====================================  ==============  ==============
mean sampling phase                    +0.008 UI       +0.394 UI
sampling phase, peak to peak           0.010 UI        0.096 UI
largest move from word 2,000           0.066 UI        0.320 UI
c_pre                                  -5 to -4        -16 to -14
``PI_I`` at the end                    -275,824        -311,856
bit errors                             0               576
=====================================  ==============  ==============

With cgain 4 the phase stays within 0.01 UI of its lock point from word 8,800 on, and the integral settles to the value that the drift needs (-274,878 for 2 ppm). With cgain 0 the adaptation of c_pre and h1 cancels the detector's mean output, so the phase follows the drift until the eye closes.
