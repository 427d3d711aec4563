// ==========================================================================
//  mte_check_pkg.sv : macro port events and lane check state
// ==========================================================================

package mte_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  //  Limits in clk_core edges
  // ------------------------------------------------------------------------
  localparam int SEGMENT_LIMIT = 4;
  localparam int HIT_LIMIT     = 5;
  localparam int LANE_COUNT    = 4;

  typedef struct {
    int      bank;
    int      bin;
    realtime at;
  } event_t;

  typedef enum int {
    BUFFER_READ,
    COUNTER_READ,
    COUNTER_WRITE
  } port_event_kind_t;

  typedef struct {
    port_event_kind_t kind;
    int               unit;
    int               address;
    realtime          at;
  } port_event_t;

  // ------------------------------------------------------------------------
  //  Shared state
  // ------------------------------------------------------------------------
  real     period_ns = 0.0;
  bit      core_reset_seen = 0;
  int      lanes_bound = 0;
  int      buffers_bound = 0;
  int      banks_bound = 0;

  bit      segment_read_pending = 0;
  realtime segment_read_at;

  event_t  writes_due [$];

  int      segment_max = -1;
  int      hit_max = -1;
  int      segment_count = 0;
  int      hit_count = 0;

  // Macro port events for the bench, which sets events_on once its
  // power-on reset has acted and takes the events at each falling edge
  bit          events_on = 0;
  port_event_t port_events [$];

  // ------------------------------------------------------------------------
  //  Time
  // ------------------------------------------------------------------------
  function automatic real period();
    if (period_ns == 0.0)
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 11.111;
    return period_ns;
  endfunction

  function automatic int edges_since(realtime from);
    return int'(($realtime - from) / period());
  endfunction

  // ------------------------------------------------------------------------
  //  Macro instances by name
  // ------------------------------------------------------------------------
  // Netlists keep the macro as an escaped name (\u_cnt1.u_macro), so the
  // instance is found from its path text rather than by a parameter.
  function automatic int find(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word)
        return i;
    return -1;
  endfunction

  function automatic int bank_of(string path);
    int at;
    at = find(path, "u_cnt");
    if (at < 0 || at + 5 >= path.len())
      return -1;
    return path[at + 5] - "0";
  endfunction

  function automatic bit is_buffer(string path);
    return find(path, "u_sbuf") >= 0;
  endfunction

  function automatic int buffer_of(string path);
    int at;
    at = find(path, "u_sbuf");
    if (at < 0 || at + 6 >= path.len())
      return -1;
    return path[at + 6] - "0";
  endfunction

  // ------------------------------------------------------------------------
  //  Macro port events
  // ------------------------------------------------------------------------
  function automatic void port_event(port_event_kind_t kind, int unit, int address);
    port_event_t entry;
    if (!events_on)
      return;
    entry.kind = kind;
    entry.unit = unit;
    entry.address = address;
    entry.at = $realtime;
    port_events.push_back(entry);
  endfunction

  // ------------------------------------------------------------------------
  //  Reset
  // ------------------------------------------------------------------------
  // Any lane's synchronized reset clears the whole core pipeline
  function automatic void core_reset();
    core_reset_seen = 1;
    segment_read_pending = 0;
    writes_due.delete();
  endfunction

  // ------------------------------------------------------------------------
  //  Segment path
  // ------------------------------------------------------------------------
  // The first read of a pass (word 0) meets idle lanes and an empty former,
  // so its first segment is the one measured without contention.
  function automatic void buffer_read(int address);
    if (address == 0) begin
      segment_read_pending = 1;
      segment_read_at = $realtime;
    end
  endfunction

  function automatic void lane_capture(string lane);
    int cycles;
    if (!segment_read_pending)
      return;
    segment_read_pending = 0;
    cycles = edges_since(segment_read_at);
    segment_count++;
    if (cycles > segment_max)
      segment_max = cycles;
    segment_latency: assert (cycles <= SEGMENT_LIMIT)
      else $error("segment path: buffer read to %s input register took %0d edges, limit %0d", lane, cycles, SEGMENT_LIMIT);
  endfunction

  function automatic void segment_overdue();
    if (!segment_read_pending)
      return;
    if ($realtime - segment_read_at > (2 * SEGMENT_LIMIT + 0.5) * period()) begin
      segment_read_pending = 0;
      segment_arrival: assert (0)
        else $error("segment path: no lane took a segment within %0d edges of the buffer read", 2 * SEGMENT_LIMIT);
    end
  endfunction

  // ------------------------------------------------------------------------
  //  Hit path
  // ------------------------------------------------------------------------
  // Called one edge after the lane's output register loaded, so the event
  // time is taken back to that edge.
  function automatic void lane_result(bit [2:0] region, int bin);
    event_t entry;
    entry.bin = bin;
    entry.at = $realtime - period();
    for (int bank = 0; bank < 3; bank++)
      if (region[bank]) begin
        entry.bank = bank;
        writes_due.push_back(entry);
      end
  endfunction

  // Writes of a clear find no result waiting and are passed over
  function automatic int oldest_due(int bank);
    foreach (writes_due[i])
      if (writes_due[i].bank == bank)
        return i;
    return -1;
  endfunction

  function automatic void counter_write(int bank, int address);
    int     index;
    event_t expected;
    int     cycles;
    index = oldest_due(bank);
    if (index < 0)
      return;
    expected = writes_due[index];
    writes_due.delete(index);
    hit_order: assert (expected.bin == address)
      else $error("hit path: bank %0d wrote bin %0d, the oldest result waiting is for bin %0d", bank, address, expected.bin);

    cycles = edges_since(expected.at);
    hit_count++;
    if (cycles > hit_max)
      hit_max = cycles;
    hit_latency: assert (cycles <= HIT_LIMIT)
      else $error("hit path: lane output register to bank %0d write took %0d edges, limit %0d", bank, cycles, HIT_LIMIT);
  endfunction

  function automatic void write_overdue(int bank);
    int index;
    index = oldest_due(bank);
    if (index < 0)
      return;
    if ($realtime - writes_due[index].at > (2 * HIT_LIMIT + 0.5) * period()) begin
      writes_due.delete(index);
      hit_arrival: assert (0)
        else $error("hit path: bank %0d not written within %0d edges of a result", bank, 2 * HIT_LIMIT);
    end
  endfunction

  // ------------------------------------------------------------------------
  //  Timers
  // ------------------------------------------------------------------------
  // The bench top calls this at every rising edge of clk_core, in RTL and
  // gate runs alike. The macros' port clocks are gated and rise only in the
  // cycles that select a port, so timers run at a macro's edge would report
  // a lost event late, or never if no later access of that macro follows.
  function automatic void core_edge();
    if (!core_reset_seen)
      return;
    segment_overdue();
    for (int bank = 0; bank < 3; bank++)
      write_overdue(bank);
  endfunction

  // A result whose counter write has not come, or a pass's first segment
  // that no lane has taken, is an error at the end of the run however
  // recent it is: every run ends with the core idle
  function automatic void end_of_run();
    if (!core_reset_seen)
      return;
    segment_left: assert (!segment_read_pending)
      else $error("segment path: no lane took the segment of the buffer read at %0.1f ns by the end of the run", segment_read_at);
    foreach (writes_due[i])
      hit_left: assert (0)
        else $error("hit path: bank %0d not written by the end of the run for the result of bin %0d at %0.1f ns", writes_due[i].bank, writes_due[i].bin, writes_due[i].at);
  endfunction

  // ------------------------------------------------------------------------
  //  Report
  // ------------------------------------------------------------------------
  // The SRAM model reports its ports in every build of the bench. The lane
  // checkers are bound only in the extra bench, and the top's mutant builds
  // flatten the lanes, so a build with no lane checker is expected.
  function automatic bit macros_visible();
    return buffers_bound == 2 && banks_bound == 3;
  endfunction

  function automatic bit ports_visible();
    return lanes_bound == LANE_COUNT && macros_visible();
  endfunction

  function automatic string binding();
    return $sformatf("%0d lane checkers bound, %0d buffer and %0d bank macros reporting", lanes_bound, buffers_bound, banks_bound);
  endfunction

  function automatic bit binding_known();
    return macros_visible() && (lanes_bound == 0 || lanes_bound == LANE_COUNT);
  endfunction

  function automatic bit all_measured();
    return segment_count > 0 && hit_count > 0;
  endfunction

  function automatic void print_figures();
    if (lanes_bound == 0)
      return;
    if (segment_count > 0)
      $display("FIGURE segment_latency_cycles %0d", segment_max);
    if (hit_count > 0)
      $display("FIGURE hit_latency_cycles %0d", hit_max);
    $display("      lane port latencies over %0d passes and %0d counter writes", segment_count, hit_count);
  endfunction

endpackage
