// ==========================================================================
//  mte_model_pkg.sv : transaction-level reference model of the engine
// ==========================================================================

package mte_model_pkg;

  // ------------------------------------------------------------------------
  //  Sizes and limits
  // ------------------------------------------------------------------------
  localparam int VERTICES     = 16;
  localparam int REGIONS      = 3;
  localparam int BINS         = 512;
  localparam int RECORD_WORDS = 512;
  localparam int SCREEN_LAST  = 4095;
  localparam int PASSES       = 8;
  localparam int LANES        = 4;
  localparam int EDGE_UNITS   = 3;

  // A search pass whose first hit has this many segments after it always
  // stops short of its last. The stop reaches the former N + 6 cycles after
  // the hit's segment goes to a lane, with N at most 6, and the dispatcher
  // sends at most one segment a cycle and one more after the stop.
  localparam int STOP_WINDOW  = 32;

  // ------------------------------------------------------------------------
  //  Register map
  // ------------------------------------------------------------------------
  localparam bit [13:0] ADDR_ID            = 14'h0000;
  localparam bit [13:0] ADDR_CTRL          = 14'h0004;
  localparam bit [13:0] ADDR_COMMAND       = 14'h0008;
  localparam bit [13:0] ADDR_STATUS        = 14'h000C;
  localparam bit [13:0] ADDR_IRQ_STATUS    = 14'h0010;
  localparam bit [13:0] ADDR_MASK_SIZE     = 14'h0014;
  localparam bit [13:0] ADDR_RESULT        = 14'h0018;
  localparam bit [13:0] ADDR_ERRORS        = 14'h001C;
  localparam bit [13:0] ADDR_PERF_CYCLES   = 14'h0020;
  localparam bit [13:0] ADDR_PERF_SEGMENTS = 14'h0024;
  localparam bit [13:0] ADDR_LAST_RECORD   = 14'h0028;
  localparam bit [13:0] ADDR_CLEAR_VALUE   = 14'h002C;
  localparam bit [13:0] ADDR_VERTEX        = 14'h0100;
  localparam bit [13:0] ADDR_CENTRE        = 14'h0180;
  localparam bit [13:0] ADDR_COUNT0        = 14'h1000;
  localparam bit [13:0] ADDR_COUNT1        = 14'h1800;
  localparam bit [13:0] ADDR_COUNT2        = 14'h2000;

  // ID of release 1.7 and later: design code 0x4D5445 and revision 0x04
  // (specification, sections 15.6 and 19.8). It is typed here from the revision
  // rule and never read from the RTL, so a wrong revision fails.
  localparam bit [31:0] ID_VALUE = 32'h4D544504;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int CTRL_ENABLE          = 0;
  localparam int CTRL_IRQ_DONE_EN     = 1;
  localparam int CTRL_IRQ_ERROR_EN    = 2;
  localparam int CTRL_IRQ_OVERFLOW_EN = 3;
  localparam bit [31:0] CTRL_FIELDS   = 32'hF;

  localparam int IRQ_DONE     = 0;
  localparam int IRQ_ERROR    = 1;
  localparam int IRQ_OVERFLOW = 2;

  localparam int COMMAND_CLEAR        = 0;
  localparam int COMMAND_ERRORS_CLEAR = 1;
  localparam int COMMAND_PERF_CLEAR   = 2;

  localparam int STATUS_IDLE     = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_BUSY     = 2;
  localparam int STATUS_FILLING  = 3;

  localparam int WORD_FIRST = 30;
  localparam int WORD_LAST  = 31;

  // address decode classes
  typedef enum int {
    SPACE_UNMAPPED,
    SPACE_ID,
    SPACE_CTRL,
    SPACE_COMMAND,
    SPACE_STATUS,
    SPACE_IRQ_STATUS,
    SPACE_MASK_SIZE,
    SPACE_READ_ONLY,
    SPACE_CLEAR_VALUE,
    SPACE_VERTEX,
    SPACE_CENTRE,
    SPACE_COUNTER
  } space_t;

  function automatic space_t decode(bit [13:0] address);
    bit [13:0] word_address;
    word_address = {address[13:2], 2'b00};
    if (word_address >= ADDR_COUNT0 && word_address < ADDR_COUNT2 + 14'h0800)
      return SPACE_COUNTER;
    if (word_address >= ADDR_VERTEX && word_address < ADDR_VERTEX + 14'h0040)
      return SPACE_VERTEX;
    if (word_address >= ADDR_CENTRE && word_address < ADDR_CENTRE + 14'h000C)
      return SPACE_CENTRE;
    case (word_address)
      ADDR_ID:            return SPACE_ID;
      ADDR_CTRL:          return SPACE_CTRL;
      ADDR_COMMAND:       return SPACE_COMMAND;
      ADDR_STATUS:        return SPACE_STATUS;
      ADDR_IRQ_STATUS:    return SPACE_IRQ_STATUS;
      ADDR_MASK_SIZE:     return SPACE_MASK_SIZE;
      ADDR_RESULT:        return SPACE_READ_ONLY;
      ADDR_ERRORS:        return SPACE_READ_ONLY;
      ADDR_PERF_CYCLES:   return SPACE_READ_ONLY;
      ADDR_PERF_SEGMENTS: return SPACE_READ_ONLY;
      ADDR_LAST_RECORD:   return SPACE_READ_ONLY;
      ADDR_CLEAR_VALUE:   return SPACE_CLEAR_VALUE;
      default:            return SPACE_UNMAPPED;
    endcase
  endfunction

  function automatic bit [13:0] counter_address(int region, int bin);
    return ADDR_COUNT0 + 14'(region * 14'h0800) + 14'(bin * 4);
  endfunction

  function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        merged[8*lane +: 8] = data[8*lane +: 8];
    return merged;
  endfunction

  function automatic bit [31:0] saturating_add(bit [31:0] count, longint unsigned increment);
    longint unsigned sum;
    sum = longint'(count) + increment;
    if (sum > 64'hFFFF_FFFF)
      return 32'hFFFF_FFFF;
    return sum[31:0];
  endfunction

  // ------------------------------------------------------------------------
  //  Random numbers
  // ------------------------------------------------------------------------
  // Own generator so that every simulator draws the same stimulus.
  class mte_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  //  Mask
  // ------------------------------------------------------------------------
  class mte_mask;
    int vertex_count;
    int x [VERTICES];
    int y [VERTICES];
    bit last [VERTICES];
    int centre_x [REGIONS];
    int centre_y [REGIONS];

    // polygons derived from LAST and NV
    int region_first [REGIONS];
    int region_size [REGIONS];

    function new();
      vertex_count = 0;
      for (int i = 0; i < VERTICES; i++) begin
        x[i] = 0;
        y[i] = 0;
        last[i] = 0;
      end
      for (int k = 0; k < REGIONS; k++) begin
        centre_x[k] = 0;
        centre_y[k] = 0;
      end
      build();
    endfunction

    function void set_vertex(int index, int vertex_x, int vertex_y, bit vertex_last);
      x[index] = vertex_x;
      y[index] = vertex_y;
      last[index] = vertex_last;
    endfunction

    function void set_centre(int region, int point_x, int point_y);
      centre_x[region] = point_x;
      centre_y[region] = point_y;
    endfunction

    function void build();
      int region;
      int start;
      region = 0;
      start = 0;
      for (int k = 0; k < REGIONS; k++) begin
        region_first[k] = 0;
        region_size[k] = 0;
      end
      for (int i = 0; i < vertex_count && region < REGIONS; i++) begin
        if (last[i] || i == vertex_count - 1) begin
          region_first[region] = start;
          region_size[region] = i - start + 1;
          region++;
          start = i + 1;
        end
      end
    endfunction

    function int edges();
      int total;
      total = 0;
      for (int k = 0; k < REGIONS; k++)
        total += region_size[k];
      return total;
    endfunction

    function mte_mask copy();
      mte_mask other;
      other = new();
      other.vertex_count = vertex_count;
      other.x = x;
      other.y = y;
      other.last = last;
      other.centre_x = centre_x;
      other.centre_y = centre_y;
      other.build();
      return other;
    endfunction

    // register images
    function bit [31:0] vertex_word(int index);
      bit [31:0] word;
      word = 32'h0;
      word[13:0] = 14'(x[index]);
      word[27:16] = 12'(y[index]);
      word[31] = last[index];
      return word;
    endfunction

    function bit [31:0] centre_word(int region);
      bit [31:0] word;
      word = 32'h0;
      word[13:0] = 14'(centre_x[region]);
      word[27:16] = 12'(centre_y[region]);
      return word;
    endfunction

    function void load_vertex_word(int index, bit [31:0] word);
      x[index] = int'($signed(word[13:0]));
      y[index] = int'($signed(word[27:16]));
      last[index] = word[31];
    endfunction

    function void load_centre_word(int region, bit [31:0] word);
      centre_x[region] = int'($signed(word[13:0]));
      centre_y[region] = int'($signed(word[27:16]));
    endfunction

    // trial-scale copy: V' = sat(C + floor((V - C) * s / 128))
    function mte_mask scaled(int scale);
      mte_mask other;
      other = copy();
      for (int k = 0; k < REGIONS; k++) begin
        for (int j = 0; j < region_size[k]; j++) begin
          int index;
          index = region_first[k] + j;
          other.x[index] = scale_coordinate(x[index], centre_x[k], scale, 14);
          other.y[index] = scale_coordinate(y[index], centre_y[k], scale, 12);
        end
      end
      return other;
    endfunction

    static function int scale_coordinate(int value, int centre, int scale, int bits);
      int product;
      int result;
      int high;
      int low;
      product = (value - centre) * scale;
      result = centre + (product >>> 7);
      high = (1 << (bits - 1)) - 1;
      low = -(1 << (bits - 1));
      if (result > high)
        result = high;
      if (result < low)
        result = low;
      return result;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  //  Hit test
  // ------------------------------------------------------------------------
  function automatic longint orient(longint ax, longint ay, longint bx, longint by, longint px, longint py);
    return (bx - ax) * (py - ay) - (by - ay) * (px - ax);
  endfunction

  function automatic bit straddles(longint first, longint second);
    return (first <= 0 && second >= 0) || (first >= 0 && second <= 0);
  endfunction

  function automatic bit within_box(int ax, int ay, int bx, int by, int px, int py);
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    x_low = (ax < bx) ? ax : bx;
    x_high = (ax < bx) ? bx : ax;
    y_low = (ay < by) ? ay : by;
    y_high = (ay < by) ? by : ay;
    return px >= x_low && px <= x_high && py >= y_low && py <= y_high;
  endfunction

  // ray from P towards +x crosses edge Q0-Q1
  function automatic bit ray_crosses(int q0y, int q1y, int py, longint side);
    if ((q0y > py) == (q1y > py))
      return 0;
    if (q1y > q0y)
      return side > 0;
    return side < 0;
  endfunction

  // regions hit by segment P0-P1 against an already scaled mask
  function automatic bit [2:0] segment_regions(mte_mask mask, int x0, int y0, int x1, int y1);
    bit [2:0] regions;
    regions = 3'b000;
    for (int k = 0; k < REGIONS; k++) begin
      bit hit;
      bit inside0;
      bit inside1;
      hit = 0;
      inside0 = 0;
      inside1 = 0;
      for (int j = 0; j < mask.region_size[k]; j++) begin
        int a;
        int b;
        longint d1;
        longint d2;
        longint d3;
        longint d4;
        a = mask.region_first[k] + j;
        b = mask.region_first[k] + ((j + 1) % mask.region_size[k]);
        d1 = orient(mask.x[a], mask.y[a], mask.x[b], mask.y[b], x0, y0);
        d2 = orient(mask.x[a], mask.y[a], mask.x[b], mask.y[b], x1, y1);
        d3 = orient(x0, y0, x1, y1, mask.x[a], mask.y[a]);
        d4 = orient(x0, y0, x1, y1, mask.x[b], mask.y[b]);

        // rule 1, crossing
        if (straddles(d1, d2) && straddles(d3, d4) && !(d1 == 0 && d2 == 0 && d3 == 0 && d4 == 0))
          hit = 1;

        // rule 2, endpoint on the edge
        if (d1 == 0 && within_box(mask.x[a], mask.y[a], mask.x[b], mask.y[b], x0, y0))
          hit = 1;
        if (d2 == 0 && within_box(mask.x[a], mask.y[a], mask.x[b], mask.y[b], x1, y1))
          hit = 1;

        // rule 3, crossing parity
        if (ray_crosses(mask.y[a], mask.y[b], y0, d1))
          inside0 = !inside0;
        if (ray_crosses(mask.y[a], mask.y[b], y1, d2))
          inside1 = !inside1;
      end
      regions[k] = hit || inside0 || inside1;
    end
    return regions;
  endfunction

  // cycles that a lane holds each segment for a mask of the given edges
  function automatic int lane_cycles(int edges);
    int cycles;
    cycles = (edges + EDGE_UNITS - 1) / EDGE_UNITS;
    return (cycles < 1) ? 1 : cycles;
  endfunction

  // ------------------------------------------------------------------------
  //  Record
  // ------------------------------------------------------------------------
  class mte_record;
    int serial;
    int offset;
    bit [31:0] words [$];
    longint closed_at;
    bit wiped;
    bit finished;

    // results of the eight passes
    int segment_count;
    bit [7:0] scale;
    int full_passes;
    int late_passes;
    bit [31:0] hits [REGIONS][BINS];
    bit [2:0] segment_hits [$];

    function new(int record_serial, int record_offset);
      serial = record_serial;
      offset = record_offset;
      closed_at = 0;
      wiped = 0;
      finished = 0;
      segment_count = 0;
      scale = 8'h00;
      full_passes = 0;
      late_passes = 0;
    endfunction

    function int sample(int index);
      bit [31:0] word;
      word = words[index / 3];
      return int'(word[10 * (index % 3) +: 10]);
    endfunction

    function int segments();
      int total;
      total = 3 * words.size() - 1;
      if (total > SCREEN_LAST - offset)
        total = SCREEN_LAST - offset;
      return total;
    endfunction

    // pass 0 counts, then the binary search of passes 1 to 7
    function void evaluate(mte_mask mask);
      mte_mask trial_mask;
      int result;
      bit any_hit;

      for (int k = 0; k < REGIONS; k++)
        for (int b = 0; b < BINS; b++)
          hits[k][b] = 32'h0;
      segment_hits.delete();
      segment_count = segments();

      trial_mask = mask.scaled(128);
      any_hit = 0;
      for (int i = 0; i < segment_count; i++) begin
        bit [2:0] regions;
        int x0;
        x0 = offset + i;
        regions = segment_regions(trial_mask, x0, sample(i), x0 + 1, sample(i + 1));
        segment_hits.push_back(regions);
        for (int k = 0; k < REGIONS; k++)
          if (regions[k])
            hits[k][x0 >> 3] = hits[k][x0 >> 3] + 1;
        if (regions != 3'b000)
          any_hit = 1;
      end
      result = any_hit ? 0 : 128;
      full_passes = 1;
      late_passes = 0;

      // A pass with a hit counts in PERF_SEGMENTS only if the hit was too
      // late to hold back the last segment
      for (int pass = 1; pass < PASSES; pass++) begin
        int trial;
        int first_hit;
        trial = result | (1 << (7 - pass));
        trial_mask = mask.scaled(trial);
        any_hit = 0;
        first_hit = 0;
        for (int i = 0; i < segment_count && !any_hit; i++) begin
          int x0;
          x0 = offset + i;
          if (segment_regions(trial_mask, x0, sample(i), x0 + 1, sample(i + 1)) != 3'b000) begin
            any_hit = 1;
            first_hit = i;
          end
        end
        if (!any_hit) begin
          result = trial;
          full_passes++;
        end else if (segment_count - 1 - first_hit < STOP_WINDOW) begin
          late_passes++;
        end
      end
      scale = 8'(result);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  //  Engine
  // ------------------------------------------------------------------------
  class mte_model;

    // registers
    bit [31:0] ctrl;
    bit [31:0] clear_value;
    bit [4:0] mask_size;
    bit [31:0] vertex_register [VERTICES];
    bit [31:0] centre_register [REGIONS];

    // framer
    bit in_record;
    mte_record open_record;
    int orphan;
    int restart;
    int overflow;
    int serial;

    // results
    bit irq_done;
    bit irq_error;
    bit irq_overflow;
    bit result_valid;
    bit [7:0] result_scale;
    bit [15:0] records_finished;
    int last_words;
    int last_offset;

    // records closed and not yet reported, oldest first
    mte_record pending [$];
    // records whose counts are still live (not wiped by a clear or reset)
    mte_record live [$];

    // counts once every closed record has finished, and counts of finished records
    bit [31:0] count_closed [REGIONS][BINS];
    bit [31:0] count_done [REGIONS][BINS];

    // throughput bounds since the last PERF_CLEAR
    longint perf_segments_low;
    longint perf_segments_high;
    longint perf_passes_high;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 0;
      clear_value = 0;
      mask_size = 0;
      for (int i = 0; i < VERTICES; i++)
        vertex_register[i] = 0;
      for (int k = 0; k < REGIONS; k++)
        centre_register[k] = 0;
      in_record = 0;
      open_record = null;
      orphan = 0;
      restart = 0;
      overflow = 0;
      irq_done = 0;
      irq_error = 0;
      irq_overflow = 0;
      result_valid = 0;
      result_scale = 0;
      records_finished = 0;
      last_words = 0;
      last_offset = 0;
      foreach (pending[i])
        pending[i].wiped = 1;
      pending.delete();
      live.delete();
      fill_counts(32'h0);
      perf_segments_low = 0;
      perf_segments_high = 0;
      perf_passes_high = 0;
    endfunction

    function void fill_counts(bit [31:0] value);
      for (int k = 0; k < REGIONS; k++)
        for (int b = 0; b < BINS; b++) begin
          count_closed[k][b] = value;
          count_done[k][b] = value;
        end
    endfunction

    function mte_mask mask();
      mte_mask current;
      current = new();
      current.vertex_count = int'(mask_size);
      for (int i = 0; i < VERTICES; i++)
        current.load_vertex_word(i, vertex_register[i]);
      for (int k = 0; k < REGIONS; k++)
        current.load_centre_word(k, centre_register[k]);
      current.build();
      return current;
    endfunction

    // ----------------------------------------------------------------------
    //  Framing
    // ----------------------------------------------------------------------
    function int count_error(int field);
      irq_error = 1;
      return (field < 255) ? field + 1 : field;
    endfunction

    // one accepted stream word; returns the record that it closes, if any
    function mte_record accept(bit [31:0] word, bit [11:0] offset, longint cycle);
      mte_record closed;
      closed = null;

      if (word[WORD_FIRST]) begin
        if (in_record)
          restart = count_error(restart);
        serial++;
        open_record = new(serial, int'(offset));
        in_record = 1;
      end else if (!in_record) begin
        orphan = count_error(orphan);
        return null;
      end

      open_record.words.push_back(word);
      if (word[WORD_LAST]) begin
        closed = open_record;
      end else if (open_record.words.size() == RECORD_WORDS) begin
        overflow = count_error(overflow);
        irq_overflow = 1;
        closed = open_record;
      end

      if (closed != null) begin
        in_record = 0;
        open_record = null;
        closed.closed_at = cycle;
        closed.evaluate(mask());
        pending.push_back(closed);
        live.push_back(closed);
        for (int k = 0; k < REGIONS; k++)
          for (int b = 0; b < BINS; b++)
            if (closed.hits[k][b] != 0)
              count_closed[k][b] = saturating_add(count_closed[k][b], closed.hits[k][b]);
      end
      return closed;
    endfunction

    // CTRL.ENABLE cleared: the open record is dropped without an error
    function void stop_stream();
      in_record = 0;
      open_record = null;
    endfunction

    // the engine reported a finished record
    function void finish(mte_record record);
      longint after_first;
      record.finished = 1;
      result_valid = 1;
      result_scale = record.scale;
      records_finished = records_finished + 1;
      last_words = record.words.size();
      last_offset = record.offset;
      irq_done = 1;
      if (!record.wiped)
        for (int k = 0; k < REGIONS; k++)
          for (int b = 0; b < BINS; b++)
            if (record.hits[k][b] != 0)
              count_done[k][b] = saturating_add(count_done[k][b], record.hits[k][b]);
      after_first = (record.segment_count > 0) ? record.segment_count - 1 : 0;
      perf_segments_low += after_first * record.full_passes;
      perf_segments_high += after_first * (record.full_passes + record.late_passes);
      if (record.segment_count > 0)
        perf_passes_high += record.full_passes + record.late_passes;
    endfunction

    // an accepted clear; records closed before the write was issued were
    // finished by then, and later ones count on top of the cleared value
    function void clear(longint issued_at);
      mte_record kept [$];
      fill_counts(clear_value);
      foreach (live[i]) begin
        if (live[i].closed_at < issued_at) begin
          live[i].wiped = 1;
        end else begin
          kept.push_back(live[i]);
          for (int k = 0; k < REGIONS; k++)
            for (int b = 0; b < BINS; b++)
              if (live[i].hits[k][b] != 0) begin
                count_closed[k][b] = saturating_add(count_closed[k][b], live[i].hits[k][b]);
                if (live[i].finished)
                  count_done[k][b] = saturating_add(count_done[k][b], live[i].hits[k][b]);
              end
        end
      end
      live = kept;
    endfunction

    // ----------------------------------------------------------------------
    //  Register access
    // ----------------------------------------------------------------------
    // Response of a write. idle is the engine's STATUS.IDLE and clearing its
    // STATUS.CLEARING at the moment of the write, as the testbench knows them.
    function bit [1:0] write_response(bit [13:0] address, bit [31:0] data, bit [3:0] strobe, bit idle, bit clearing);
      bit [31:0] merged;
      case (decode(address))
        SPACE_CTRL, SPACE_IRQ_STATUS, SPACE_CLEAR_VALUE:
          return RESP_OKAY;
        SPACE_COMMAND: begin
          if (strobe[0] && data[COMMAND_CLEAR] && (!idle || clearing))
            return RESP_SLVERR;
          return RESP_OKAY;
        end
        SPACE_MASK_SIZE: begin
          if (ctrl[CTRL_ENABLE] || !idle)
            return RESP_SLVERR;
          merged = merge_strobes({27'h0, mask_size}, data, strobe);
          if (merged > 16)
            return RESP_SLVERR;
          return RESP_OKAY;
        end
        SPACE_VERTEX, SPACE_CENTRE:
          return (ctrl[CTRL_ENABLE] || !idle) ? RESP_SLVERR : RESP_OKAY;
        default:
          return RESP_SLVERR;
      endcase
    endfunction

    // Effect of a write, given the response that the engine returned.
    // Returns 1 when the write requested a counter clear that was accepted.
    function bit apply_write(bit [13:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] response, longint issued_at);
      bit [31:0] merged;
      int index;
      index = int'(address[5:2]);
      case (decode(address))
        SPACE_CTRL: begin
          merged = merge_strobes(ctrl, data, strobe) & CTRL_FIELDS;
          if (ctrl[CTRL_ENABLE] && !merged[CTRL_ENABLE])
            stop_stream();
          if (!ctrl[CTRL_ENABLE] && merged[CTRL_ENABLE])
            stop_stream();
          ctrl = merged;
        end
        SPACE_COMMAND: begin
          if (strobe[0]) begin
            if (data[COMMAND_ERRORS_CLEAR]) begin
              orphan = 0;
              restart = 0;
              overflow = 0;
            end
            if (data[COMMAND_PERF_CLEAR]) begin
              perf_segments_low = 0;
              perf_segments_high = 0;
              perf_passes_high = 0;
            end
            if (data[COMMAND_CLEAR] && response == RESP_OKAY) begin
              clear(issued_at);
              return 1;
            end
          end
        end
        SPACE_IRQ_STATUS: begin
          if (strobe[0]) begin
            if (data[IRQ_DONE])
              irq_done = 0;
            if (data[IRQ_ERROR])
              irq_error = 0;
            if (data[IRQ_OVERFLOW])
              irq_overflow = 0;
          end
        end
        SPACE_MASK_SIZE:
          if (response == RESP_OKAY)
            mask_size = 5'(merge_strobes({27'h0, mask_size}, data, strobe));
        SPACE_CLEAR_VALUE:
          clear_value = merge_strobes(clear_value, data, strobe);
        SPACE_VERTEX:
          if (response == RESP_OKAY)
            vertex_register[index] = merge_strobes(vertex_register[index], data, strobe) & 32'h8FFF_3FFF;
        SPACE_CENTRE:
          if (response == RESP_OKAY)
            centre_register[index] = merge_strobes(centre_register[index], data, strobe) & 32'h0FFF_3FFF;
        default: ;
      endcase
      return 0;
    endfunction

    // Value of a read where the model knows it exactly; known is 0 for
    // registers that move with the traffic and for counters.
    function bit [31:0] read_value(bit [13:0] address, output bit [1:0] response, output bit known);
      response = RESP_OKAY;
      known = 1;
      case (decode(address))
        SPACE_ID:          return ID_VALUE;
        SPACE_CTRL:        return ctrl;
        SPACE_COMMAND:     return 32'h0;
        SPACE_MASK_SIZE:   return {27'h0, mask_size};
        SPACE_CLEAR_VALUE: return clear_value;
        SPACE_VERTEX:      return vertex_register[address[5:2]];
        SPACE_CENTRE:      return centre_register[address[3:2]];
        SPACE_UNMAPPED: begin
          response = RESP_SLVERR;
          return 32'h0;
        end
        default: begin
          known = 0;
          return 32'h0;
        end
      endcase
    endfunction

    function bit [31:0] errors_word();
      return {8'h0, 8'(overflow), 8'(restart), 8'(orphan)};
    endfunction

    function bit [31:0] result_word();
      return {records_finished, 7'h0, result_valid, result_scale};
    endfunction

    function bit [31:0] last_record_word();
      bit [31:0] word;
      word = 32'h0;
      word[9:0] = 10'(last_words);
      word[27:16] = 12'(last_offset);
      return word;
    endfunction

    function bit [31:0] irq_status_word();
      return {29'h0, irq_overflow, irq_error, irq_done};
    endfunction

    function bit irq_expected();
      return (irq_done && ctrl[CTRL_IRQ_DONE_EN]) || (irq_error && ctrl[CTRL_IRQ_ERROR_EN]) ||
             (irq_overflow && ctrl[CTRL_IRQ_OVERFLOW_EN]);
    endfunction
  endclass

endpackage
