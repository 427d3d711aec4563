// ==========================================================================
//  mte_stimulus_pkg.sv : masks and acquisition records for the testbench
// ==========================================================================

package mte_stimulus_pkg;

  import mte_model_pkg::*;

  // ------------------------------------------------------------------------
  //  Record words
  // ------------------------------------------------------------------------
  function automatic int clamp_sample(int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  // Packs samples three to a word, FIRST on the first word and LAST on the
  // final one; a short final word repeats the last sample.
  function automatic void pack_record(int samples [$], ref bit [31:0] words [$]);
    int count;
    words.delete();
    count = (samples.size() + 2) / 3;
    for (int w = 0; w < count; w++) begin
      bit [31:0] word;
      word = 32'h0;
      for (int field = 0; field < 3; field++) begin
        int index;
        index = 3 * w + field;
        if (index >= samples.size())
          index = samples.size() - 1;
        word[10 * field +: 10] = 10'(clamp_sample(samples[index]));
      end
      word[WORD_FIRST] = (w == 0);
      word[WORD_LAST] = (w == count - 1);
      words.push_back(word);
    end
  endfunction

  // ------------------------------------------------------------------------
  //  Eye-diagram traffic
  // ------------------------------------------------------------------------
  localparam int UNIT_INTERVAL = 1024;
  localparam int EDGE_PHASE    = 512;
  localparam int LEVEL_LOW     = 192;
  localparam int LEVEL_HIGH    = 832;
  localparam int RAMP_HALF     = 80;
  localparam int RING_LENGTH   = 100;
  localparam int RING_HEIGHT   = 24;

  // Sixteen edges: eye hexagon, top and bottom pentagons.
  function automatic mte_mask workload_mask();
    mte_mask mask;
    mask = new();
    mask.vertex_count = 16;

    // region 0, eye opening
    mask.set_vertex(0, 1750, 512, 0);
    mask.set_vertex(1, 1850, 400, 0);
    mask.set_vertex(2, 2246, 400, 0);
    mask.set_vertex(3, 2346, 512, 0);
    mask.set_vertex(4, 2246, 624, 0);
    mask.set_vertex(5, 1850, 624, 1);
    mask.set_centre(0, 2048, 512);

    // region 1, above the high level
    mask.set_vertex(6, -100, 960, 0);
    mask.set_vertex(7, 4195, 960, 0);
    mask.set_vertex(8, 4195, 1200, 0);
    mask.set_vertex(9, 2048, 1300, 0);
    mask.set_vertex(10, -100, 1200, 1);
    mask.set_centre(1, 2048, 1200);

    // region 2, below the low level
    mask.set_vertex(11, -100, -176, 0);
    mask.set_vertex(12, 2048, -276, 0);
    mask.set_vertex(13, 4195, -176, 0);
    mask.set_vertex(14, 4195, 64, 0);
    mask.set_vertex(15, -100, 64, 1);
    mask.set_centre(2, 2048, -176);

    mask.build();
    return mask;
  endfunction

  // NRZ trace with jittered edges, ringing, noise and rare glitches,
  // laid out in screen x so that every record shares the eye.
  function automatic void eye_samples(mte_random random, int offset, int count, int glitches, ref int samples [$]);
    int bits [8];
    int edge_x [8];

    samples.delete();
    for (int m = 0; m < 8; m++) begin
      bits[m] = random.range(0, 1);
      edge_x[m] = EDGE_PHASE + UNIT_INTERVAL * (m - 1) + random.range(-20, 20);
    end

    for (int i = 0; i < count; i++) begin
      int x;
      int unit;
      int level;
      int y;
      x = offset + i;
      unit = (x + UNIT_INTERVAL - EDGE_PHASE) / UNIT_INTERVAL;
      level = bits[unit] ? LEVEL_HIGH : LEVEL_LOW;
      y = level;

      for (int m = 1; m < 8; m++) begin
        int level_before;
        int level_after;
        int distance;
        level_before = bits[m - 1] ? LEVEL_HIGH : LEVEL_LOW;
        level_after = bits[m] ? LEVEL_HIGH : LEVEL_LOW;
        distance = x - edge_x[m];
        if (level_before != level_after) begin
          if (distance > -RAMP_HALF && distance < RAMP_HALF) begin
            y = level_before + (level_after - level_before) * (distance + RAMP_HALF) / (2 * RAMP_HALF);
          end else if (distance >= RAMP_HALF && distance < RAMP_HALF + RING_LENGTH) begin
            int ring;
            ring = RING_HEIGHT * (RAMP_HALF + RING_LENGTH - distance) / RING_LENGTH;
            y = level_after + ((level_after > level_before) ? ring : -ring);
          end
        end
      end

      samples.push_back(y + random.range(-8, 8));
    end

    // glitches of two samples
    for (int g = 0; g < glitches; g++) begin
      int at;
      int height;
      at = random.range(0, count - 2);
      height = random.range(300, 420);
      if (samples[at] > 512)
        height = -height;
      if (random.chance(30))
        height = (samples[at] > 512) ? 400 : -400;
      samples[at] = clamp_sample(samples[at] + height);
      samples[at + 1] = clamp_sample(samples[at + 1] + height);
    end

    for (int i = 0; i < samples.size(); i++)
      samples[i] = clamp_sample(samples[i]);
  endfunction

  // ------------------------------------------------------------------------
  //  Counter patterns
  // ------------------------------------------------------------------------
  // Three horizontal lines (y = 300, 500, 700) as regions. Without collinear
  // each line is a two-vertex polygon (E = 6, one segment a cycle); with it
  // the lines carry extra collinear vertices (E = 16).
  function automatic mte_mask line_mask(bit collinear);
    mte_mask mask;
    int index;
    int counts [3];
    mask = new();
    counts[0] = collinear ? 6 : 2;
    counts[1] = collinear ? 5 : 2;
    counts[2] = collinear ? 5 : 2;
    index = 0;
    for (int k = 0; k < REGIONS; k++) begin
      int line_y;
      line_y = 300 + 200 * k;
      for (int j = 0; j < counts[k]; j++) begin
        int line_x;
        line_x = -100 + (4295 * j) / (counts[k] - 1);
        mask.set_vertex(index, line_x, line_y, j == counts[k] - 1);
        index++;
      end
      mask.set_centre(k, 2048, line_y);
    end
    mask.vertex_count = index;
    mask.build();
    return mask;
  endfunction

  // Levels either side of line k, or of all three lines for k = 3.
  function automatic int level_below(int k);
    return (k == 3) ? 250 : 250 + 200 * k;
  endfunction

  function automatic int level_above(int k);
    return (k == 3) ? 750 : 350 + 200 * k;
  endfunction

  // Samples of one bin (nine samples, the ninth shared with the next bin)
  // whose segments 0, 1, 3 and 6 cross the line: hits one, two and three
  // segments apart.
  function automatic void spaced_bin(int k, ref int samples [$]);
    bit above [9];
    above = '{0, 1, 0, 0, 1, 1, 1, 0, 0};
    for (int j = 0; j < 8; j++)
      samples.push_back(above[j] ? level_above(k) : level_below(k));
  endfunction

  // Counter pattern record from bin first_bin on: quiet bin, then one pattern
  // bin per line with quiet bins between, a bin that hits all three lines at
  // the same spacing, and a bin in which every segment crosses all lines.
  function automatic void counter_pattern(int first_bin, ref int samples [$], ref int pattern_bins [5]);
    int bin;
    samples.delete();
    bin = first_bin;
    repeat (8)
      samples.push_back(100);
    bin++;
    for (int k = 0; k < 4; k++) begin
      pattern_bins[k] = bin;
      spaced_bin(k, samples);
      bin++;

      // leave the line inside the quiet bin, not at the pattern's last segment
      samples.push_back(level_below(k));
      repeat (7)
        samples.push_back(100);
      bin++;
    end
    pattern_bins[4] = bin;
    for (int j = 0; j < 8; j++)
      samples.push_back((j % 2) ? 900 : 100);
    repeat (9)
      samples.push_back(100);
  endfunction

  // ------------------------------------------------------------------------
  //  Geometry masks
  // ------------------------------------------------------------------------
  // 0: square, rectangle with the top edge (2300,700)-(1800,700), and a
  //    rectangle past the right screen edge whose polygon ends at NV - 1
  // 1: point, two-vertex line, triangle, and a fourth polygon to be ignored
  // 2: vertices that saturate at s near 2 and would wrap onto the screen
  // 3: the non-convex case about centre (2000,500)
  // 4: floor rounding below s = 1
  // 5: no vertices
  function automatic mte_mask geometry_mask(int which);
    mte_mask mask;
    mask = new();
    case (which)
      0: begin
        mask.vertex_count = 12;
        mask.set_vertex(0, 1000, 400, 0);
        mask.set_vertex(1, 1200, 400, 0);
        mask.set_vertex(2, 1200, 600, 0);
        mask.set_vertex(3, 1000, 600, 1);
        mask.set_centre(0, 1100, 500);
        mask.set_vertex(4, 1800, 500, 0);
        mask.set_vertex(5, 2300, 500, 0);
        mask.set_vertex(6, 2300, 700, 0);
        mask.set_vertex(7, 1800, 700, 1);
        mask.set_centre(1, 2050, 600);
        mask.set_vertex(8, 4000, 100, 0);
        mask.set_vertex(9, 8000, 100, 0);
        mask.set_vertex(10, 8000, 900, 0);
        mask.set_vertex(11, 4000, 900, 0);
        mask.set_centre(2, 6000, 500);
      end
      1: begin
        mask.vertex_count = 10;
        mask.set_vertex(0, 504, 500, 1);
        mask.set_centre(0, 504, 500);
        mask.set_vertex(1, 600, 300, 0);
        mask.set_vertex(2, 700, 300, 1);
        mask.set_centre(1, 650, 300);
        mask.set_vertex(3, 800, 200, 0);
        mask.set_vertex(4, 900, 200, 0);
        mask.set_vertex(5, 850, 300, 1);
        mask.set_centre(2, 850, 250);
        mask.set_vertex(6, -8000, -2000, 0);
        mask.set_vertex(7, 8000, -2000, 0);
        mask.set_vertex(8, 8000, 2000, 0);
        mask.set_vertex(9, -8000, 2000, 1);
      end
      2: begin
        mask.vertex_count = 9;
        mask.set_vertex(0, 5000, 100, 0);
        mask.set_vertex(1, 8000, 500, 0);
        mask.set_vertex(2, 5000, 900, 1);
        mask.set_centre(0, 5000, 500);
        mask.set_vertex(3, 100, 1100, 0);
        mask.set_vertex(4, 4000, 1100, 0);
        mask.set_vertex(5, 2000, 2000, 1);
        mask.set_centre(1, 2000, 1100);
        mask.set_vertex(6, -8000, -2000, 0);
        mask.set_vertex(7, -100, -2000, 0);
        mask.set_vertex(8, -100, -1900, 1);
        mask.set_centre(2, 0, 0);
      end
      3: begin
        mask.vertex_count = 5;
        mask.set_vertex(0, 1600, 299, 0);
        mask.set_vertex(1, 1610, 300, 0);
        mask.set_vertex(2, 2410, 396, 0);
        mask.set_vertex(3, 2410, 700, 0);
        mask.set_vertex(4, 1600, 700, 1);
        mask.set_centre(0, 2000, 500);
      end
      4: begin
        mask.vertex_count = 7;
        mask.set_vertex(0, 1900, 499, 0);
        mask.set_vertex(1, 2000, 400, 0);
        mask.set_vertex(2, 2100, 499, 1);
        mask.set_centre(0, 2000, 500);
        mask.set_vertex(3, 2150, 500, 0);
        mask.set_vertex(4, 2250, 500, 0);
        mask.set_vertex(5, 2250, 700, 0);
        mask.set_vertex(6, 2150, 700, 1);
        mask.set_centre(1, 2200, 800);
      end
      default: begin
        mask.vertex_count = 0;
      end
    endcase
    mask.build();
    return mask;
  endfunction

  // ------------------------------------------------------------------------
  //  Random masks and records
  // ------------------------------------------------------------------------
  // cos and sin of k * 22.5 degrees, times 1024
  function automatic int cosine16(int k);
    int table_values [16];
    table_values = '{1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392, 0, 392, 724, 946};
    return table_values[k % 16];
  endfunction

  function automatic int sine16(int k);
    return cosine16(k + 12);
  endfunction

  function automatic int clamp_range(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic mte_mask random_mask(mte_random random);
    mte_mask mask;
    int polygons;
    int index;
    mask = new();
    polygons = random.range(1, 4);
    index = 0;
    for (int p = 0; p < polygons && index < VERTICES; p++) begin
      int size;
      int centre_x;
      int centre_y;
      int radius_x;
      int radius_y;
      int step;
      bit wild;
      size = random.range(1, 6);
      if (index + size > VERTICES)
        size = VERTICES - index;
      centre_x = random.range(600, 3400);
      centre_y = random.range(-100, 1100);
      radius_x = random.range(4, 1200);
      radius_y = random.range(4, 450);
      step = random.range(0, 15);
      wild = random.chance(15);
      for (int j = 0; j < size; j++) begin
        int angle;
        int vertex_x;
        int vertex_y;
        angle = step + (16 * j) / size;
        vertex_x = centre_x + (radius_x * cosine16(angle)) / 1024;
        vertex_y = centre_y + (radius_y * sine16(angle)) / 1024;
        if (wild) begin
          vertex_x = random.range(-8192, 8191);
          vertex_y = random.range(-2048, 2047);
        end
        mask.set_vertex(index, clamp_range(vertex_x, 14), clamp_range(vertex_y, 12), j == size - 1);
        index++;
      end
      if (p < REGIONS) begin
        if (random.chance(70))
          mask.set_centre(p, centre_x, clamp_range(centre_y, 12));
        else
          mask.set_centre(p, random.range(-8192, 8191), random.range(-2048, 2047));
      end
    end
    mask.vertex_count = index;
    if (random.chance(20) && index > 0)
      mask.last[index - 1] = 0;
    if (random.chance(10))
      mask.vertex_count = random.range(0, index);
    mask.build();
    return mask;
  endfunction

  // random walk from level start with occasional jumps
  function automatic void random_samples(mte_random random, int count, int start, ref int samples [$]);
    int y;
    samples.delete();
    y = clamp_sample(start);
    for (int i = 0; i < count; i++) begin
      if (random.chance(3))
        y = random.range(0, 1023);
      else
        y = clamp_sample(y + random.range(-40, 40));
      samples.push_back(y);
    end
  endfunction

  // ------------------------------------------------------------------------
  //  Edge masks
  // ------------------------------------------------------------------------
  // Triangles traced twice: clockwise A-B-C in region 0 and anticlockwise
  // D-E-F in region 1, so that their inside has a crossing count of two and
  // is outside by parity. Both copies of an edge sit in one edge unit (slots
  // j and j + 3). Region 2 is a diamond whose closing edge is slanted.
  function automatic mte_mask winding_mask();
    mte_mask mask;
    mask = new();
    mask.vertex_count = 16;
    for (int copy = 0; copy < 2; copy++) begin
      mask.set_vertex(3 * copy + 0, 400, 200, 0);
      mask.set_vertex(3 * copy + 1, 1000, 800, 0);
      mask.set_vertex(3 * copy + 2, 1600, 200, copy == 1);
      mask.set_vertex(6 + 3 * copy + 0, 2200, 200, 0);
      mask.set_vertex(6 + 3 * copy + 1, 3400, 200, 0);
      mask.set_vertex(6 + 3 * copy + 2, 2800, 800, copy == 1);
    end
    mask.set_centre(0, 1000, 400);
    mask.set_centre(1, 2800, 400);
    mask.set_vertex(12, 3700, 250, 0);
    mask.set_vertex(13, 3950, 500, 0);
    mask.set_vertex(14, 3700, 750, 0);
    mask.set_vertex(15, 3450, 500, 1);
    mask.set_centre(2, 3700, 500);
    mask.build();
    return mask;
  endfunction

  // Three rectangles four units wide, ten apart from x = 2000, with their
  // bottoms and tops at unlike bit patterns: each has an edge up and an
  // edge down, in all three edge units.
  function automatic mte_mask box_mask();
    mte_mask mask;
    int bottom [3];
    int top [3];
    bottom = '{100, 300, 515};
    top = '{160, 364, 700};
    mask = new();
    mask.vertex_count = 12;
    for (int k = 0; k < REGIONS; k++) begin
      int left;
      left = 2000 + 10 * k;
      mask.set_vertex(4 * k + 0, left, bottom[k], 0);
      mask.set_vertex(4 * k + 1, left + 4, bottom[k], 0);
      mask.set_vertex(4 * k + 2, left + 4, top[k], 0);
      mask.set_vertex(4 * k + 3, left, top[k], 1);
      mask.set_centre(k, left + 2, (bottom[k] + top[k]) / 2);
    end
    mask.build();
    return mask;
  endfunction

  // Polygons of the given sizes in slot order, the fourth to be ignored,
  // each regular and centred 1000 apart from x = 500. LAST ends each
  // polygon, except at vertex NV - 1 when last_flag is 0.
  function automatic mte_mask polygon_mask(int sizes [4], bit last_flag);
    mte_mask mask;
    int index;
    mask = new();
    index = 0;
    for (int p = 0; p < 4; p++) begin
      int centre_x;
      centre_x = 500 + 1000 * p;
      for (int j = 0; j < sizes[p]; j++) begin
        int angle;
        angle = (16 * j) / sizes[p] + p;
        mask.set_vertex(index, centre_x + (300 * cosine16(angle)) / 1024, 500 + (250 * sine16(angle)) / 1024,
                        j == sizes[p] - 1);
        index++;
      end
      if (p < REGIONS)
        mask.set_centre(p, centre_x, 500);
    end
    mask.vertex_count = index;
    if (index > 0)
      mask.last[index - 1] = last_flag;
    mask.build();
    return mask;
  endfunction

  // Samples along the line through A and B from x = offset, displaced at
  // sample i by pattern[i modulo its size].
  function automatic void line_trace(int ax, int ay, int bx, int by, int offset, int count, int pattern [$],
                                     ref int samples [$]);
    samples.delete();
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      x = offset + i;
      y = (bx == ax) ? ay : ay + ((by - ay) * (x - ax)) / (bx - ax);
      samples.push_back(clamp_sample(y + pattern[i % pattern.size()]));
    end
  endfunction

endpackage
