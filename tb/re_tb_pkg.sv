// ----------------------------------------------------------------------
// re_tb_pkg.sv   Stimulus classes of the Blackcap-RE testbench
// ----------------------------------------------------------------------

package re_tb_pkg;

  import re_pkg::*;
  import re_model_pkg::*;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_CORE_RST = 12'h00C;
  localparam logic [11:0] ADDR_INIT     = 12'h100;
  localparam int          INIT_WORDS    = 37;
  localparam logic [31:0] ID_VALUE      = 32'h4243_5245;

  // descriptor start sources
  localparam int SRC_INIT      = 0;
  localparam int SRC_COMMITTED = 1;
  localparam int SRC_END_SET   = 2;
  localparam int SRC_RESERVED  = 3;

  // ----------------------------------------------------------------------
  // Level patterns
  // ----------------------------------------------------------------------
  typedef enum int {
    PAT_DENSE,
    PAT_SPARSE,
    PAT_MIXED,
    PAT_DECAY,
    PAT_EXTREME,
    PAT_CORNER,
    PAT_SINGLE,
    PAT_DC,
    PAT_BUDGET,
    PAT_STRIPS,
    PAT_ZERO,
    PAT_COUNT
  } pattern_t;

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // Own xorshift generator, so that a run draws the same stimulus in every
  // simulator and whatever seed the simulator gives $urandom.
  class tb_random;
    logic [63:0] state;

    function new(input int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == '0)
        state = 64'd1;
      repeat (8)
        void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // inclusive range
    function int range(input int low, input int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(input int percent);
      return int'(next() % 32'd100) < percent;
    endfunction

    function logic [63:0] word64();
      return {next(), next()};
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Diagonal scan of a block of at most 16 positions
  // ----------------------------------------------------------------------

  // Returns the (x, y) of scan index 0 .. w*h-1 in up-right diagonal order.
  function automatic void diagonal_scan(input int width, input int height,
                                        output int scan_x [16], output int scan_y [16]);
    int index;
    int x;
    int y;
    index = 0;
    x = 0;
    y = 0;
    for (int i = 0; i < 16; i++) begin
      scan_x[i] = 0;
      scan_y[i] = 0;
    end
    while (index < width * height) begin
      while (y >= 0) begin
        if (x < width && y < height) begin
          scan_x[index] = x;
          scan_y[index] = y;
          index++;
        end
        y--;
        x++;
      end
      y = x;
      x = 0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // One candidate: descriptor, levels and packet state
  // ----------------------------------------------------------------------
  class tb_candidate;
    desc_t             desc;
    logic signed [15:0] levels [1024];
    int                width;
    int                height;
    int                beats;
    int                send_beats;
    bit                truncated;
    bit                hold_desc;
    bit                hold_packet;
    bit                accepted;
    int                last_beat_cycle;

    function new();
      desc         = '0;
      width        = 8;
      height       = 8;
      beats        = 8;
      send_beats   = 8;
      truncated    = 1'b0;
      hold_desc    = 1'b0;
      hold_packet  = 1'b0;
      accepted     = 1'b0;
      last_beat_cycle = -1;
      foreach (levels[i])
        levels[i] = '0;
    endfunction

    function void set_shape(input int log2_width, input int log2_height);
      desc.log2_width_m2  = 2'(log2_width - 2);
      desc.log2_height_m2 = 2'(log2_height - 2);
      width      = 1 << log2_width;
      height     = 1 << log2_height;
      beats      = width * height / 8;
      send_beats = beats;
    endfunction

    function int strip_count();
      return (width * height == 32) ? 2 : 4;
    endfunction

    // strip of a sample, from the split direction
    function int strip_of(input int x, input int y);
      if (desc.split_vertical)
        return x / (width / strip_count());
      return y / (height / strip_count());
    endfunction

    function void set_level(input int x, input int y, input int value);
      levels[y * width + x] = 16'(value);
    endfunction

    // Cuts the packet short by a number of beats, which zeroes the levels
    // that are never sent.
    function void truncate(input int missing_beats);
      send_beats = beats - missing_beats;
      truncated  = 1'b1;
    endfunction

    // Dense levels up to a chosen number of walked positions, for a
    // horizontal split into four Wx2 strips (W = 8 or 16) whose coefficient
    // groups are 8x2.
    function void set_walk(input int positions, input tb_random rng);
      int scan_x [16];
      int scan_y [16];
      int count;
      diagonal_scan(8, 2, scan_x, scan_y);
      foreach (levels[i])
        levels[i] = '0;
      for (int strip = 0; strip < 4; strip++) begin
        count = positions / 4 + ((strip < positions % 4) ? 1 : 0);
        for (int n = 0; n < count; n++)
          set_level(8 * (n / 16) + scan_x[n % 16], 2 * strip + scan_y[n % 16], signed_value(rng, rng.range(1, 3)));
      end
    endfunction

    // A random map of coded groups in every strip, with the last group
    // drawn from the top three of the strip and one to three levels in
    // each coded group.
    function void fill_groups(input tb_random rng);
      int strips;
      int strip_width;
      int strip_height;
      int log2_sw;
      int log2_sh;
      int log2_cw;
      int log2_ch;
      int grid_width;
      int groups;
      int last;
      int group_x;
      int group_y;
      int base_x;
      int base_y;
      foreach (levels[i])
        levels[i] = '0;
      strips       = strip_count();
      strip_width  = desc.split_vertical ? width / strips : width;
      strip_height = desc.split_vertical ? height : height / strips;
      log2_sw      = $clog2(strip_width);
      log2_sh      = $clog2(strip_height);
      cg_shape(log2_sw, log2_sh, log2_cw, log2_ch);
      grid_width = strip_width >> log2_cw;
      groups     = (strip_width * strip_height) >> (log2_cw + log2_ch);

      for (int strip = 0; strip < strips; strip++) begin
        last = (groups > 3) ? rng.range(groups - 3, groups - 1) : groups - 1;
        for (int group = 0; group <= last; group++) begin
          if (group != last && !rng.chance(45))
            continue;
          diag_xy(grid_width, groups / grid_width, group, group_x, group_y);
          base_x = (desc.split_vertical ? strip * strip_width : 0) + (group_x << log2_cw);
          base_y = (desc.split_vertical ? 0 : strip * strip_height) + (group_y << log2_ch);
          for (int n = rng.range(1, 3); n > 0; n--)
            set_level(base_x + rng.range(0, (1 << log2_cw) - 1), base_y + rng.range(0, (1 << log2_ch) - 1),
                      signed_value(rng, rng.range(1, 5)));
        end
      end
    endfunction

    // Levels only at positions 16 to 23 along the 32-sample side of every
    // strip, so that each strip's last position lies in that prefix group.
    function void fill_band(input tb_random rng);
      int strips;
      int strip_width;
      int strip_height;
      int along;
      int across;
      foreach (levels[i])
        levels[i] = '0;
      strips       = strip_count();
      strip_width  = desc.split_vertical ? width / strips : width;
      strip_height = desc.split_vertical ? height : height / strips;
      for (int strip = 0; strip < strips; strip++)
        for (int n = rng.range(1, 4); n > 0; n--) begin
          along = rng.range(16, 23);
          if (desc.split_vertical) begin
            across = strip * strip_width + rng.range(0, strip_width - 1);
            set_level(across, along, signed_value(rng, moderate(rng)));
          end else begin
            across = strip * strip_height + rng.range(0, strip_height - 1);
            set_level(along, across, signed_value(rng, moderate(rng)));
          end
        end
    endfunction

    function void copy_levels(input tb_candidate other);
      levels = other.levels;
    endfunction

    // levels as the block sees them
    function void model_levels(output logic signed [15:0] out [1024]);
      for (int i = 0; i < 1024; i++)
        out[i] = (i < send_beats * 8) ? levels[i] : 16'sd0;
    endfunction

    function logic [127:0] beat_data(input int beat);
      logic [127:0] data;
      for (int j = 0; j < 8; j++)
        data[16*j +: 16] = levels[8 * beat + j];
      return data;
    endfunction

    // ------------------------------------------------------------------
    // Level patterns
    // ------------------------------------------------------------------
    function int signed_value(input tb_random rng, input int magnitude);
      return rng.chance(50) ? -magnitude : magnitude;
    endfunction

    function int moderate(input tb_random rng);
      int roll;
      roll = rng.range(0, 99);
      if (roll < 70)
        return rng.range(1, 4);
      if (roll < 95)
        return rng.range(5, 12);
      return rng.range(13, 40);
    endfunction

    function void fill(input pattern_t pattern, input tb_random rng);
      int count;
      int strips;
      int zero_mask;
      count  = width * height;
      strips = strip_count();
      for (int i = 0; i < 1024; i++)
        levels[i] = '0;

      case (pattern)
        PAT_DENSE:
          for (int i = 0; i < count; i++)
            levels[i] = 16'(signed_value(rng, moderate(rng)));

        PAT_SPARSE:
          for (int i = 0; i < count; i++)
            if (rng.chance(12))
              levels[i] = 16'(signed_value(rng, rng.range(1, 3)));

        PAT_MIXED:
          for (int i = 0; i < count; i++)
            if (rng.chance(50))
              levels[i] = 16'(signed_value(rng, rng.chance(80) ? rng.range(1, 6) : rng.range(7, 300)));

        PAT_DECAY:
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
              if (rng.range(0, x + y + 1) < 2)
                set_level(x, y, signed_value(rng, rng.range(1, 1 + 48 / (1 + x + y))));

        // Full-scale levels drive the Rice escape and the 32-bit bypass limit.
        PAT_EXTREME:
          for (int i = 0; i < count; i++) begin
            case (rng.range(0, 7))
              0: levels[i] = 16'sh8000;
              1: levels[i] = 16'sh7FFF;
              2: levels[i] = 16'sh8001;
              3: levels[i] = 16'(signed_value(rng, rng.range(4096, 32767)));
              4: levels[i] = 16'(signed_value(rng, rng.range(1, 3)));
              5: levels[i] = 16'(signed_value(rng, rng.range(20, 4200)));
              default: levels[i] = '0;
            endcase
          end

        PAT_CORNER:
          case (rng.range(0, 3))
            0: set_level(width - 1, height - 1, 1);
            1: set_level(width - 1, height - 1, -32768);
            2: set_level(width - 1, height - 1, 32767);
            default: set_level(width - 1, height - 1, signed_value(rng, rng.range(2, 200)));
          endcase

        PAT_SINGLE:
          set_level(rng.range(0, width - 1), rng.range(0, height - 1), signed_value(rng, rng.range(1, 9)));

        PAT_DC:
          set_level(0, 0, signed_value(rng, rng.range(1, 70)));

        // Many large levels use up the context-coded bin budget early.
        PAT_BUDGET:
          for (int i = 0; i < count; i++)
            levels[i] = 16'(signed_value(rng, rng.range(3, 60)));

        PAT_STRIPS: begin
          zero_mask = rng.range(1, (1 << strips) - 1);
          if (rng.chance(40))
            zero_mask = ((1 << strips) - 1) >> 1;
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
              if (!zero_mask[strip_of(x, y)] && rng.chance(40))
                set_level(x, y, signed_value(rng, moderate(rng)));
          if (rng.chance(50))
            set_level(width - 1, height - 1, 2);
        end

        default: ;
      endcase
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // One snapshot of 15 beats
  // ----------------------------------------------------------------------
  class tb_snapshot;
    set_words_t words;
    int         send_beats;
    int         hold_at_beat;
    int         offer_cycle;
    bit         offered;

    function new();
      words        = '0;
      send_beats   = SET_WORDS;
      hold_at_beat = -1;
      offer_cycle  = 0;
      offered      = 1'b0;
    endfunction

    // Style 0 looks like an initialized set, 1 is uniform, 2 mixes in the
    // extreme states that give probability indices 0 and 127.
    function void fill(input int style, input tb_random rng);
      logic [9:0]  state0;
      logic [13:0] state1;
      int          pre;
      for (int word = 0; word < SET_WORDS; word++) begin
        for (int slot = 0; slot < CTX_PER_WORD; slot++) begin
          pre    = rng.range(1, 127);
          state0 = 10'(pre << 3);
          state1 = 14'(pre << 7);
          if (style == 1) begin
            state0 = 10'(rng.next());
            state1 = 14'(rng.next());
          end
          if (style == 2 && rng.chance(30)) begin
            state0 = rng.chance(50) ? 10'd0 : 10'd1023;
            state1 = rng.chance(50) ? 14'd0 : 14'd16383;
          end
          words[word][24*slot +: 24] = {state1, state0};
        end
        // unused bits, which the block must ignore
        words[word][255:240] = 16'(rng.next());
      end
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // One AHB-Lite transfer
  // ----------------------------------------------------------------------
  typedef enum int {
    AHB_READ,
    AHB_WRITE,
    AHB_IDLE,
    AHB_BUSY,
    AHB_UNSELECTED
  } ahb_kind_t;

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } ahb_expect_t;

  class tb_ahb;
    ahb_kind_t   kind;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [1:0]  trans;
    ahb_expect_t expect_resp;
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    bit          done;
    bit          aborted;
    logic        resp;
    logic [31:0] rdata;
    int          waits;

    function new(input ahb_kind_t kind_in, input logic [11:0] addr_in, input logic [31:0] wdata_in);
      kind        = kind_in;
      addr        = addr_in;
      wdata       = wdata_in;
      size        = 3'd2;
      burst       = 3'd0;
      trans       = (kind_in == AHB_IDLE) ? 2'b00 : (kind_in == AHB_BUSY) ? 2'b01 : 2'b10;
      expect_resp = EXPECT_OKAY;
      check_data  = 1'b0;
      expect_data = '0;
      expect_mask = '0;
      done        = 1'b0;
      aborted     = 1'b0;
      resp        = 1'b0;
      rdata       = '0;
      waits       = 0;
    endfunction
  endclass

endpackage
