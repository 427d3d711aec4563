// ==========================================================================
//  mte_lane_checker.sv : segment, ready and result rules at a lane's ports
// ==========================================================================

module mte_lane_checker #(
  parameter int EDGE_UNITS = 3
) (
  input logic       clk_core,
  input logic       rst_n,
  input logic       seg_valid,
  input logic [8:0] seg_bin,
  input logic       seg_count,
  input logic       seg_ready,
  input logic       vtx_valid,
  input logic [3:0] vtx_index,
  input logic       vtx_last,
  input logic [4:0] vtx_edges,
  input logic       hit_valid,
  input logic [2:0] hit_region,
  input logic [8:0] hit_bin,
  input logic       hit_count
);

  import mte_check_pkg::*;

  typedef struct {
    longint due;
    int     bin;
    bit     count;
  } result_t;

  string   lane;
  longint  edge_number;
  bit      reset_applied;
  longint  reset_left;
  longint  captured_at;
  int      occupancy;
  bit      last_flag [16];
  int      vertices;
  int      edges;
  bit      valid_before;
  bit      ready_before;
  result_t waiting [$];

  initial begin
    lane = $sformatf("%m");
    lanes_bound++;
    edge_number = 0;
    reset_applied = 0;
  end

  // ------------------------------------------------------------------------
  //  Mask size
  // ------------------------------------------------------------------------
  // Edges E from the broadcast: NV less the vertices of a fourth or later
  // polygon. A polygon ends at a vertex with LAST or at vertex NV - 1.
  function automatic int edge_total();
    int polygons;
    polygons = 0;
    for (int v = 0; v < vertices; v++)
      if (last_flag[v] || v == vertices - 1) begin
        polygons++;
        if (polygons == 3)
          return v + 1;
      end
    return vertices;
  endfunction

  function automatic int cycles_per_segment();
    int steps;
    steps = (edges + EDGE_UNITS - 1) / EDGE_UNITS;
    return steps < 1 ? 1 : steps;
  endfunction

  // ------------------------------------------------------------------------
  //  Checks at each edge
  // ------------------------------------------------------------------------
  // Inputs are sampled at the edge, so a value seen at edge k was driven
  // by a register that loaded at edge k - 1.
  always @(posedge clk_core) begin
    edge_number++;

    if (rst_n === 1'b0) begin
      reset_applied = 1;
      reset_left = edge_number;
      captured_at = -1;
      occupancy = 1;
      vertices = 0;
      edges = 0;
      valid_before = 0;
      ready_before = 0;
      waiting.delete();
      core_reset();
    end else if (reset_applied) begin
      check_edge();
    end
  end

  task automatic check_edge();
    int      ready_from;
    result_t result;

    // segment taken only when ready was shown, and never twice running
    if (seg_valid) begin
      segment_protocol: assert (ready_before && !valid_before)
        else $error("%s: segment at edge %0d without seg_ready in the cycle before last", lane, edge_number);
    end

    // seg_ready rises exactly two edges before the next segment can be taken
    if (captured_at < 0)
      ready_from = reset_left + 2;
    else
      ready_from = captured_at + (occupancy > 2 ? occupancy : 2) - 1;
    ready_shape: assert (seg_ready === (edge_number >= ready_from))
      else $error("%s: seg_ready %b at edge %0d, expected %b (N = %0d, last segment at edge %0d)",
                  lane, seg_ready, edge_number, edge_number >= ready_from, occupancy, captured_at);

    // one result N + 4 edges after the input register, in order
    if (hit_valid) begin
      result_single: assert (waiting.size() > 0)
        else $error("%s: result at edge %0d with no segment in the lane", lane, edge_number);
      if (waiting.size() > 0) begin
        result = waiting.pop_front();
        result_latency: assert (result.due == edge_number)
          else $error("%s: result at edge %0d, expected at %0d (N + 4 = %0d edges after its segment)",
                      lane, edge_number, result.due, occupancy + 4);
        result_fields: assert (hit_bin === result.bin[8:0] && hit_count === result.count)
          else $error("%s: result bin %0d count %b, segment had bin %0d count %b",
                      lane, hit_bin, hit_count, result.bin, result.count);
        lane_result(hit_count ? hit_region : 3'b000, int'(hit_bin));
      end
    end
    if (waiting.size() > 0 && waiting[0].due < edge_number) begin
      void'(waiting.pop_front());
      result_missing: assert (0)
        else $error("%s: no result by edge %0d for a segment", lane, edge_number - 1);
    end

    // no vertex beat while a segment is in the lane
    if (vtx_valid) begin
      vertex_idle: assert (waiting.size() == 0 && !seg_valid)
        else $error("%s: vertex beat at edge %0d with a segment in the lane", lane, edge_number);
      last_flag[vtx_index] = vtx_last;
      vertices = int'(vtx_edges);
      edges = edge_total();
    end

    if (seg_valid) begin
      captured_at = edge_number;
      occupancy = cycles_per_segment();
      result.due = edge_number + cycles_per_segment() + 5;
      result.bin = int'(seg_bin);
      result.count = seg_count;
      waiting.push_back(result);
      lane_capture(lane);
    end

    valid_before = seg_valid;
    ready_before = seg_ready;
  endtask

endmodule
