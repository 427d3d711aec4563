// ==========================================================================
//  mte_check_pkg.sv : events shared by the bound port checkers
// ==========================================================================

package mte_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  //  Limits in clk_core edges
  // ------------------------------------------------------------------------
  localparam int SEGMENT_LIMIT   = 4;
  localparam int HIT_LIMIT       = 5;
  localparam int WRITEBACK_EXACT = 1;
  localparam int LANE_COUNT      = 4;
  localparam int RECENT_READS    = 16;

  typedef struct {
    int      bank;
    int      bin;
    realtime at;
  } event_t;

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
  event_t  recent_reads [$];

  int      segment_max = -1;
  int      hit_max = -1;
  int      writeback_max = -1;
  int      segment_count = 0;
  int      hit_count = 0;
  int      writeback_count = 0;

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

  // ------------------------------------------------------------------------
  //  Reset
  // ------------------------------------------------------------------------
  // Any lane's synchronized reset clears the whole core pipeline
  function automatic void core_reset();
    core_reset_seen = 1;
    segment_read_pending = 0;
    writes_due.delete();
    recent_reads.delete();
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
  //  Hit path and write-back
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

  function automatic void counter_read(int bank, int address);
    event_t entry;
    entry.bank = bank;
    entry.bin = address;
    entry.at = $realtime;
    recent_reads.push_back(entry);
    if (recent_reads.size() > RECENT_READS)
      void'(recent_reads.pop_front());
  endfunction

  // Writes of a clear find no result waiting and are passed over. The read
  // that belongs to a write is the latest one of its bin at least two edges
  // before it, so a counter read of the same bin between the two is skipped.
  function automatic int oldest_due(int bank);
    foreach (writes_due[i])
      if (writes_due[i].bank == bank)
        return i;
    return -1;
  endfunction

  function automatic void counter_write(int bank, int address);
    int      index;
    event_t  expected;
    realtime read_at;
    bit      read_found;
    int      cycles;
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

    read_found = 0;
    foreach (recent_reads[i])
      if (recent_reads[i].bank == bank && recent_reads[i].bin == address && recent_reads[i].at > expected.at
          && $realtime - recent_reads[i].at > 1.5 * period()) begin
        read_found = 1;
        read_at = recent_reads[i].at;
      end
    write_read: assert (read_found)
      else $error("write-back: bank %0d wrote bin %0d with no read of it since the result", bank, address);
    if (read_found) begin
      // edges from the read data register, one edge after the read
      cycles = edges_since(read_at) - 1;
      writeback_count++;
      if (cycles > writeback_max)
        writeback_max = cycles;
      writeback: assert (cycles == WRITEBACK_EXACT)
        else $error("write-back: bank %0d read data register to write took %0d edges, must be %0d", bank, cycles, WRITEBACK_EXACT);
    end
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
  //  Report
  // ------------------------------------------------------------------------
  // The bench of design.json binds nothing, and the top's mutant builds
  // flatten the lanes, so a build with no lane checker is expected. One
  // with some but not all of the checkers is a fault.
  function automatic bit ports_visible();
    return lanes_bound == LANE_COUNT && buffers_bound == 2 && banks_bound == 3;
  endfunction

  function automatic string binding();
    return $sformatf("%0d lane, %0d buffer and %0d bank checkers bound", lanes_bound, buffers_bound, banks_bound);
  endfunction

  function automatic bit binding_known();
    return ports_visible() || lanes_bound == 0 && buffers_bound == 0 && banks_bound == 0
           || lanes_bound == 0 && buffers_bound == 2 && banks_bound == 3;
  endfunction

  function automatic bit all_measured();
    return segment_count > 0 && hit_count > 0 && writeback_count > 0;
  endfunction

  function automatic void print_figures();
    if (segment_count > 0)
      $display("FIGURE segment_latency_cycles %0d", segment_max);
    if (hit_count > 0)
      $display("FIGURE hit_latency_cycles %0d", hit_max);
    if (writeback_count > 0)
      $display("FIGURE writeback_cycles %0d", writeback_max);
    $display("      latencies over %0d passes, %0d counter writes; %s",
             segment_count, hit_count, binding());
  endfunction

endpackage
