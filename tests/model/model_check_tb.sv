// ----------------------------------------------------------------------
// model_check_tb.sv   Checks the reference model against worked cases
// ----------------------------------------------------------------------

module model_check_tb;

  import re_pkg::*;
  import re_tables_pkg::*;
  import re_model_pkg::*;

  int    checks;
  int    errors;
  int    fd;
  string case_name;

  function automatic void expect_value(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      errors++;
      $display("MISMATCH %s %s: model %0d, expected %0d", case_name, what, got, want);
    end
  endfunction

  function automatic int read_int();
    int value;
    if ($fscanf(fd, "%d", value) != 1) begin
      errors++;
      $display("FORMAT %s: number expected", case_name);
      return 0;
    end
    return value;
  endfunction

  function automatic longint read_long();
    longint value;
    if ($fscanf(fd, "%d", value) != 1) begin
      errors++;
      $display("FORMAT %s: number expected", case_name);
      return 0;
    end
    return value;
  endfunction

  function automatic string read_word();
    string word;
    string rest;
    word = "";
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word.substr(0, 0) != "#")
        return word;
      void'($fgets(rest, fd));
      word = "";
    end
    return "";
  endfunction

  function automatic void fill_set(output set_words_t set, input int p);
    logic [6:0] init [145];
    for (int c = 0; c < NUM_CTX; c++)
      init[c] = p[6:0];
    set = init_set(init);
  endfunction

  // ----------------------------------------------------------------------
  // Rice bins in the closed form used by the lanes
  // ----------------------------------------------------------------------
  function automatic int rice_bits_closed(int v, int r);
    if (v < (5 << r))
      return (v >> r) + 1 + r;
    if (v >= (((1 << 12) + 4) << r))
      return 32;
    for (int p = 5; p <= 16; p++)
      if (v >= (((1 << (p - 5)) + 4) << r) && v < (((1 << (p - 4)) + 4) << r))
        return 2 * p - 4 + r;
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Sweeps
  // ----------------------------------------------------------------------
  task automatic run_sweeps();
    int x;
    int y;
    int mismatches;
    case_name  = "sweep";

    // both forms of the Rice bins, every value a level can give
    mismatches = 0;
    for (int r = 0; r < 4; r++)
      for (int v = 0; v <= 65536; v++)
        if (rice_bits(v, r) != rice_bits_closed(v, r))
          mismatches++;
    expect_value("rice forms differ", mismatches, 0);

    // scan index and position are inverse, for every strip shape
    mismatches = 0;
    for (int lw = 0; lw <= 5; lw++)
      for (int lh = 0; lh <= 5; lh++)
        if (lw + lh >= 4 && lw + lh <= 8)
          for (int scan = 0; scan < (1 << (lw + lh)); scan++) begin
            strip_scan_xy(lw, lh, scan, x, y);
            if (strip_scan_index(lw, lh, x, y) != scan)
              mismatches++;
          end
    expect_value("scan not invertible", mismatches, 0);

    // a one bin costs less as the index rises
    mismatches = 0;
    for (int i = 1; i < 128; i++)
      if (FRAC_BITS[i] >= FRAC_BITS[i - 1])
        mismatches++;
    expect_value("FRAC_BITS not decreasing", mismatches, 0);
  endtask

  // ----------------------------------------------------------------------
  // Candidate cases
  // ----------------------------------------------------------------------
  task automatic run_candidate();
    desc_t                  d;
    logic signed [15:0]     levels [1024];
    set_words_t             start;
    set_words_t             finish;
    logic [39:0]            cost;
    logic                   uncodable;
    bit                     done;
    string                  word;
    int                     x;
    int                     y;
    int                     c;
    int                     k;
    int                     p;

    d = '0;
    for (int j = 0; j < 1024; j++)
      levels[j] = '0;
    fill_set(start, 64);
    done = 0;
    word = read_word();
    while (word != "end" && word != "") begin
      if (!done && (word == "cost" || word == "uncodable" || word == "state" || word == "ctx_bins" || word == "bin")) begin
        bin_log.delete();
        bin_log_on = 1;
        cost_candidate(d, levels, start, cost, finish, uncodable);
        bin_log_on = 0;
        done       = 1;
      end
      case (word)
        "shape": begin
          d.log2_width_m2  = 2'(read_int() - 2);
          d.log2_height_m2 = 2'(read_int() - 2);
          d.split_vertical = read_int() != 0;
        end
        "mode": begin
          d.dep_quant   = read_int() != 0;
          d.sign_hiding = read_int() != 0;
        end
        "init":
          fill_set(start, read_int());
        "level": begin
          x = read_int();
          y = read_int();
          levels[y * (1 << (int'(d.log2_width_m2) + 2)) + x] = 16'(read_int());
        end
        "cost":
          expect_value("cost", longint'(cost), read_long());
        "uncodable":
          expect_value("uncodable", longint'(uncodable), read_int());
        "state": begin
          c = read_int();
          expect_value($sformatf("s0 of context %0d", c), longint'(get_state(finish, c) & 24'h3FF), read_int());
          expect_value($sformatf("s1 of context %0d", c), longint'(get_state(finish, c) >> 10), read_int());
        end
        "ctx_bins":
          expect_value("context-coded bins", bin_log.size(), read_int());
        "bin": begin
          k = read_int();
          c = read_int();
          p = read_int();
          if (k < bin_log.size()) begin
            expect_value($sformatf("context of bin %0d", k), bin_log[k].ctx, c);
            expect_value($sformatf("value of bin %0d", k), longint'(bin_log[k].bin), p);
          end else begin
            expect_value($sformatf("bin %0d present", k), 0, 1);
          end
        end
        default: begin
          errors++;
          $display("FORMAT %s: unknown word %s", case_name, word);
        end
      endcase
      word = read_word();
    end
  endtask

  // ----------------------------------------------------------------------
  // Strip cases
  // ----------------------------------------------------------------------
  function automatic int stat_field(strip_stats_t s, string name);
    case (name)
      "last_scan":         return s.last_scan;
      "last_x":            return s.last_x;
      "last_y":            return s.last_y;
      "last_ctx_bins":     return s.last_ctx_bins;
      "csbf_bins":         return s.csbf_bins;
      "position_ctx_bins": return s.position_ctx_bins;
      "bypass_bins":       return s.bypass_bins;
      "sign_bins":         return s.sign_bins;
      "positions":         return s.positions;
      "mode1_positions":   return s.mode1_positions;
      "rem_bins_end":      return s.rem_bins_end;
      "qstate_end":        return s.qstate_end;
      default:             return -1000;
    endcase
  endfunction

  task automatic run_strip();
    strip_levels_t a;
    int            lw;
    int            lh;
    bit            dep_quant;
    bit            sign_hiding;
    set_words_t    set;
    longint        cost;
    strip_stats_t  stats;
    bit            done;
    string         word;
    string         name;
    int            x;
    int            y;
    int            k;
    int            c;
    int            count;

    for (int j = 0; j < 1024; j++)
      a[j] = 0;
    lw          = 2;
    lh          = 2;
    dep_quant   = 0;
    sign_hiding = 0;
    fill_set(set, 64);
    done = 0;
    word = read_word();
    while (word != "end" && word != "") begin
      if (!done && word != "size" && word != "mode" && word != "init" && word != "level") begin
        bin_log.delete();
        position_log.delete();
        bin_log_on      = 1;
        position_log_on = 1;
        cost            = 0;
        cost_residual(lw, lh, a, dep_quant, sign_hiding, 0, set, cost, stats);
        bin_log_on      = 0;
        position_log_on = 0;
        done            = 1;
      end
      case (word)
        "size": begin
          lw = read_int();
          lh = read_int();
        end
        "mode": begin
          dep_quant   = read_int() != 0;
          sign_hiding = read_int() != 0;
        end
        "init":
          fill_set(set, read_int());
        "level": begin
          x = read_int();
          y = read_int();
          a[y * (1 << lw) + x] = read_int();
          if (a[y * (1 << lw) + x] < 0)
            a[y * (1 << lw) + x] = -a[y * (1 << lw) + x];
        end
        "stat": begin
          void'($fscanf(fd, "%s", name));
          expect_value(name, stat_field(stats, name), read_int());
        end
        "cost":
          expect_value("cost", cost, read_long());
        "qstate": begin
          k = read_int();
          expect_value($sformatf("qstate at position %0d", k), (k < position_log.size()) ? position_log[k].qstate : -1,
                       read_int());
        end
        "sigctx": begin
          k = read_int();
          expect_value($sformatf("sig context at position %0d", k),
                       (k < position_log.size()) ? position_log[k].detail.sig_ctx : -1000, read_int());
        end
        "rice": begin
          k = read_int();
          expect_value($sformatf("rice parameter at position %0d", k),
                       (k < position_log.size()) ? position_log[k].detail.rice : -1000, read_int());
          expect_value($sformatf("rice bins at position %0d", k),
                       (k < position_log.size()) ? position_log[k].detail.rice_bins : -1000, read_int());
        end
        "value": begin
          k = read_int();
          expect_value($sformatf("binarized value at position %0d", k),
                       (k < position_log.size()) ? position_log[k].detail.rice_value : -1000, read_int());
        end
        "ctx_count": begin
          c     = read_int();
          count = 0;
          foreach (bin_log[j])
            if (bin_log[j].ctx == c)
              count++;
          expect_value($sformatf("bins on context %0d", c), count, read_int());
        end
        default: begin
          errors++;
          $display("FORMAT %s: unknown word %s", case_name, word);
        end
      endcase
      word = read_word();
    end
  endtask

  // ----------------------------------------------------------------------
  // Acceptance-order cases
  // ----------------------------------------------------------------------
  task automatic run_block();
    re_block_model      model;
    desc_t              d;
    result_t            r;
    logic signed [15:0] levels [1024];
    logic signed [15:0] raster [1024];
    logic [6:0]         init [145];
    set_words_t         set;
    string              word;
    int                 x;
    int                 y;
    int                 p;

    model = new();
    for (int j = 0; j < 1024; j++)
      levels[j] = '0;
    r    = '0;
    word = read_word();
    while (word != "end" && word != "") begin
      case (word)
        "reset":
          model.reset();
        "init": begin
          p = read_int();
          for (int c = 0; c < NUM_CTX; c++)
            init[c] = p[6:0];
          model.set_init(init);
        end
        "init_valid":
          model.set_init_valid(read_int() != 0);
        "snapshot": begin
          fill_set(set, read_int());
          model.snapshot_complete(set);
        end
        "clear":
          for (int j = 0; j < 1024; j++)
            levels[j] = '0;
        "level": begin
          x = read_int();
          y = read_int();
          levels[y * 32 + x] = 16'(read_int());
        end
        "accept": begin
          d                = '0;
          d.tag            = 16'(read_int());
          d.start_src      = 2'(read_int());
          d.start_tag      = 16'(read_int());
          d.log2_width_m2  = 2'(read_int() - 2);
          d.log2_height_m2 = 2'(read_int() - 2);
          d.split_vertical = read_int() != 0;
          d.keep_end_set   = read_int() != 0;
          place_levels(levels, int'(d.log2_width_m2) + 2, raster);
          r = model.accept(d, raster);
        end
        "flags": begin
          expect_value($sformatf("no_start of tag %0d", r.tag), longint'(r.no_start), read_int());
          expect_value($sformatf("tag_miss of tag %0d", r.tag), longint'(r.tag_miss), read_int());
          expect_value($sformatf("uncodable of tag %0d", r.tag), longint'(r.uncodable), read_int());
          expect_value($sformatf("malformed of tag %0d", r.tag), longint'(r.malformed), read_int());
          expect_value($sformatf("generation of tag %0d", r.tag), longint'(r.generation), read_int());
        end
        "cost":
          expect_value($sformatf("cost of tag %0d", r.tag), longint'(r.cost), read_long());
        default: begin
          errors++;
          $display("FORMAT %s: unknown word %s", case_name, word);
        end
      endcase
      word = read_word();
    end
  endtask

  // block cases give levels at CU (x, y) on a 32-wide grid
  function automatic void place_levels(input logic signed [15:0] grid [1024], input int log2_w,
                                       output logic signed [15:0] raster [1024]);
    for (int j = 0; j < 1024; j++)
      raster[j] = '0;
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < (1 << log2_w); x++)
        raster[y * (1 << log2_w) + x] = grid[y * 32 + x];
  endfunction

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------
  initial begin
    string path;
    string word;
    checks = 0;
    errors = 0;

    if ($test$plusargs("sweep"))
      run_sweeps();

    if ($value$plusargs("case=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) begin
        errors++;
        $display("FORMAT cannot open %s", path);
      end else begin
        word = read_word();
        while (word != "") begin
          case_name = "";
          case (word)
            "rice": begin
              int v;
              int r;
              v         = read_int();
              r         = read_int();
              case_name = $sformatf("rice(%0d,%0d)", v, r);
              expect_value("bins", rice_bits(v, r), read_int());
            end
            "shift": begin
              int c;
              c         = read_int();
              case_name = $sformatf("shift(%0d)", c);
              expect_value("shift0", int'(CTX_SHIFT0[c]), read_int());
              expect_value("shift1", int'(CTX_SHIFT1[c]), read_int());
            end
            "update": begin
              int         c;
              int         s0;
              int         s1;
              int         b;
              ctx_state_t next;
              c         = read_int();
              s0        = read_int();
              s1        = read_int();
              b         = read_int();
              case_name = $sformatf("update(%0d)", c);
              next      = ctx_update(make_state(s0, s1), c, b != 0);
              expect_value("s0", int'(next[9:0]), read_int());
              expect_value("s1", int'(next[23:10]), read_int());
            end
            "frac": begin
              int i;
              i         = read_int();
              case_name = $sformatf("FRAC_BITS[%0d]", i);
              expect_value("value", int'(FRAC_BITS[i]), read_int());
            end
            "candidate": begin
              case_name = read_word();
              run_candidate();
            end
            "strip": begin
              case_name = read_word();
              run_strip();
            end
            "block": begin
              case_name = read_word();
              run_block();
            end
            default: begin
              errors++;
              $display("FORMAT unknown word %s in %s", word, path);
            end
          endcase
          if (errors > 0 && case_name == "")
            break;
          word = read_word();
        end
        $fclose(fd);
      end
    end

    if (checks == 0) begin
      errors++;
      $display("FORMAT no checks were made");
    end
    if (errors == 0)
      $display("MODEL PASS %0d checks", checks);
    else
      $error("MODEL FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
