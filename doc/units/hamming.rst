The Hamming array (``lg_lane_array``) finds, for every feature of the current
frame (a query), the two smallest Hamming distances to the features of the
previous frame (the references) and the index of the nearest one. The match
writer (``lg_match_writer``) applies the ratio test to each result and writes
the passing pairs to the match RAM. Both start on the same ``start`` pulse and
run for a fixed number of cycles whatever the feature counts.

The array has ``LANES`` lanes (default 6, accepted range 6 to 12). The queries
are divided into G = ceil(256 / ``LANES``) groups. In group g, lane k holds
query k·G + g, so the queries are assigned lane-major and a frame with few
features leaves the upper lanes idle for the whole frame. For each group the
previous descriptor bank is read once a cycle at addresses 0 to 255, so the
array makes exactly 256·G reference reads a frame, whatever ``prev_count``
and ``cur_count`` are.

.. list-table:: Reference reads and busy time
   :header-rows: 1

   * - ``LANES``
     - G
     - reference reads
     - array busy (cycles)
     - match writer busy (cycles)
   * - 6
     - 43
     - 11,008
     - 11,020
     - 11,024
   * - 8
     - 32
     - 8,192
     - 8,206
     - 8,210
   * - 12
     - 22
     - 5,632
     - 5,650
     - 5,654

Reference stream
----------------

The reference word from the previous bank is registered into lane 0 and
passed from lane to lane through each lane's own reference register, so lane
k sees reference j one cycle after lane k-1. Each copy of the 256-bit word
drives one lane's XOR and the next lane's register, so the word never fans
out across the array. The query word from the current bank goes to the
query registers of all lanes. Because of the one-cycle stagger, lane k loads
its next query in its own cycle, so the current bank is read at most once a
cycle and no staging register is needed. For the same reason the results
leave the lanes one a cycle, in lane order.

A lane computes the XOR of its query and the reference, counts the ones in
three pipeline stages, and updates its best and second-best distance with
the best index in a one-cycle loop.

.. list-table:: Lane pipeline (lane k, reference j of group g, cycle 0 is the first cycle after ``start``)
   :header-rows: 1

   * - cycle
     - register
     - contents
   * - 256g + k + 2 onward
     - query
     - query k·G + g, for 256 cycles
   * - 256g + j + k + 2
     - reference
     - reference j
   * - 256g + j + k + 3
     - chunk counts
     - ones of the XOR in sixteen 15-bit chunks (4-bit counts) and the 16-bit tail (5 bits)
   * - 256g + j + k + 4
     - quarter counts
     - sums of four chunk counts, the tail added to the last, four 7-bit counts
   * - 256g + j + k + 5
     - distance
     - 9-bit distance (511 for j >= ``prev_count``), with j and two tags
   * - 256g + j + k + 6
     - best, second, best index
     - top two after reference j

The update is strict. With d the distance of reference j, if d < best then
second takes the old best, best takes d and the best index takes j.
Otherwise, if d < second, second takes d. The first reference of a group
starts from best = second = 511 and best index 0. A reference with
j >= ``prev_count`` gets the distance 511 in the distance stage, so it never
updates. On equal distances the lower reference index is kept, and with
``prev_count`` = 0 every result is best = second = 511, best index 0.

The tags j, first reference of the group and j < ``prev_count`` are not
carried through the popcount stages. Lane 0 takes them from the read counter
four cycles after the read, and each lane passes them to the next one through
its distance stage.

Results
-------

Lane k holds its final result for group g for one cycle, at offset 5 + k of
group g + 1, because the first update of group g + 1 follows directly. The
array selects that lane in that cycle and registers the result, so the
result of query k·G + g is on ``res_*`` in cycle 256(g+1) + k + 6. A query
with index >= ``cur_count`` produces no result (``res_valid`` stays low in
its cycle). The results, and with them the matches, are therefore numbered
group-major and lane-minor.

.. list-table:: ``lg_lane_array`` ports (besides ``clk``, ``rst``, ``scan_en``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``start``
     - in
     - 1
     - one-cycle pulse, starts the frame's matching
   * - ``cur_count``, ``prev_count``
     - in
     - 9
     - queries and references, held from ``start`` until ``busy`` falls
   * - ``busy``
     - out
     - 1
     - high in cycles 0 to 256·G + ``LANES`` + 5
   * - ``query_read``, ``query_addr``
     - out
     - 1, 8
     - current descriptor bank read, one per valid query
   * - ``query_word``
     - in
     - 256
     - current bank word, the cycle after the read
   * - ``ref_read``, ``ref_addr``
     - out
     - 1, 8
     - previous descriptor bank read, cycles 0 to 256·G - 1, address cycle mod 256
   * - ``ref_word``
     - in
     - 256
     - previous bank word, the cycle after the read
   * - ``res_valid``
     - out
     - 1
     - a result is on ``res_*``
   * - ``res_query``
     - out
     - 8
     - query index
   * - ``res_best_dist``, ``res_second_dist``
     - out
     - 9
     - best and second-best distance, 511 when absent
   * - ``res_best_index``
     - out
     - 8
     - reference index of the best distance

All outputs to the banks come directly from registers, and the words from
the banks go into registers before any logic, because the macros' clock to
output takes about a third of the cycle.

Match writer
------------

A result passes when 16·best < ``ratio``·second and best < ``dist_limit``,
with ``ratio`` 4 bits and ``dist_limit`` 9 bits, held from ``start`` until
``busy`` falls. The product and the compare take two cycles. For a passing
result the writer reads the current coordinate bank at the query index and
the previous coordinate bank at the best index, and writes
{query x, query y, reference x, reference y} to the match RAM at address
``match_count``, which then counts up. The result in cycle c is written in
cycle c + 4 (``match_we`` high), one match a cycle at most. ``start`` clears
``match_count``, which is final when ``busy`` falls and holds until the next
``start``.

.. list-table:: ``lg_match_writer`` ports (besides ``clk``, ``rst``, ``scan_en``)
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``start``
     - in
     - 1
     - one-cycle pulse, the same as the array's
   * - ``ratio``, ``dist_limit``
     - in
     - 4, 9
     - ratio test
   * - ``res_*``
     - in
     -
     - results from the array
   * - ``cur_coord_read``, ``cur_coord_addr``, ``cur_coord_word``
     - out, out, in
     - 1, 8, 32
     - current coordinate bank, at the query index
   * - ``prev_coord_read``, ``prev_coord_addr``, ``prev_coord_word``
     - out, out, in
     - 1, 8, 32
     - previous coordinate bank, at the best index
   * - ``match_we``, ``match_addr``, ``match_wdata``
     - out
     - 1, 8, 64
     - match RAM write
   * - ``match_count``
     - out
     - 9
     - matches written since ``start``
   * - ``busy``
     - out
     - 1
     - high in cycles 0 to 256·G + ``LANES`` + 9

The writer has the parameter ``LANES`` of the array, from which it times
its fixed busy period. The last possible write is in its last busy cycle.

Clock gating
------------

Every register group of the array and the writer sits behind its own
``lg_clock_gate``. A valid bit travels with each reference through the
lane's stages, and the gate of each stage opens only for a valid reference.
A lane whose query becomes invalid therefore stops only after its last
reference has drained through the popcount and the update, and a lane whose
query is invalid for the whole frame receives no clock edge at all. With 128
features at 8 lanes, lanes 4 to 7 see no edge during matching.

.. list-table:: Gates per lane
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - control
     - query valid, four stage valid bits
     - ``rst``, a change of query valid, an incoming valid reference, any stage valid
   * - query
     - query (256)
     - the lane's load slot with a valid query
   * - reference
     - reference (256)
     - valid reference from the previous lane and a valid query
   * - chunk, quarter
     - popcount stages (69, 28)
     - stage valid 0, 1
   * - distance
     - distance, j, tags (19)
     - stage valid 2
   * - update
     - best, second, best index (26)
     - stage valid 3

Lane k's incoming valid is lane k-1's stage valid 0, and lane 0's is the
registered ``ref_read``. Since queries are assigned lane-major, the lanes
with a valid query in a group are always lanes 0 to some m, so a lane with a
valid query always has a working predecessor. One group after the last,
every lane gets a load slot without a read, which clears its query valid.
The next frame's idle lanes then start with a closed gate.

.. list-table:: Gates of the sequencer and the match writer
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - array control
     - schedule, bank reads, load selects, ``res_valid``
     - ``rst``, ``start`` or ``busy``
   * - array result
     - ``res_query``, distances and index
     - a valid result in the selected lane
   * - writer control
     - busy timer, read strobes, ``match_we``, ``match_count``
     - ``rst``, ``start`` or ``busy``
   * - writer check
     - product, best, limit test, query and best index
     - ``res_valid``
   * - writer address
     - coordinate addresses
     - a passing result
   * - writer word
     - ``match_wdata``
     - a returned coordinate word

Every gate that feeds a register with a reset has ``rst`` in its enable. No
gate or isolation cell is placed in the update loop or in the reference path
from lane to lane.

Size and timing
---------------

The unit was synthesized with Yosys (``read_slang``, ``synth -flatten``,
``abc -D 842``) onto the ASAP7 RVT SS libraries, with the flip-flops and
clock gates counted as cells. These are trial figures, before the flow's own
synthesis, buffering and scan insertion.

.. list-table:: Cells after trial synthesis
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - ``lg_lane_array``, 6 lanes
     - 12,169
     - 4,016
   * - ``lg_lane_array``, 8 lanes
     - 16,058
     - 5,330
   * - ``lg_lane_array``, 12 lanes
     - 23,994
     - 7,957
   * - ``lg_match_writer``
     - 403
     - 147
   * - ``lg_lane``
     - 1,961
     - 656

At 8 lanes the array and the writer take about 16,500 cells, against the
estimate of 14,000, and at 6 lanes about 12,600. A lane has 512 flip-flops
for its query and reference, 256 XOR cells, and about 850 cells of popcount
logic, mapped mostly to XOR and majority cells. These are set by the
function, so the count scales with ``LANES``. The first popcount stage
counts 15-bit chunks because a 15-bit count is an exact tree of full adders.
It takes about 200 cells a lane less than 16-bit chunks.

The mapping depends strongly on the synthesis settings. With the settings of
the project's unit timing script (``scripts/unit_sta.sh``: LVT and RVT cells,
the ABC speed script, ``DFFHQNx1`` flip-flops with an output inverter), the
8-lane array maps to 20,696 cells and 3,365 um2, and the writer to 587 cells
and 82 um2. That netlist has at least 244 ps of setup slack at 842 ps with
the 5% derate. The area is the figure that sizes the lane channel.

A static timing check of the area-mapped RVT netlist at SS, with ideal
clocks and no wires, gives these worst paths against a required time of
about 798 ps (842 ps less 25 ps uncertainty and the flip-flop setup).

.. list-table:: Worst paths before placement
   :header-rows: 1

   * - path
     - arrival (ps)
   * - query and reference registers to chunk counts
     - 690
   * - chunk counts to quarter counts
     - 651
   * - quarter counts to distance
     - 640
   * - update loop (best distance to best distance)
     - 592
   * - array result to the writer's product register (100 ps input delay)
     - 730

Verification
------------

The model (``model/hamming.py``) gives every lane result in delivery order,
the match words in write order and the reference read count for a given
``LANES``. The unit test (``scripts/unit_test.sh lane_array``) runs the
array and the writer with plain-write bank models at 6, 8 and 12 lanes
against vectors from ``model/cases_hamming.py``. It compares every result
and the match RAM bit for bit, and checks the reference read count
(256·G), the busy times, and the number of edges on every gated clock of
every lane. The cases are 256, 200, 128, 1 and 0 features, 100 and 0
references, and a reset in mid-frame. With 200 features the best reference
of query 199 is reference 254, and with 128 features the lanes above the
last loaded one see no clock edge.
