// ============================================================================
// solver_seq.v : gain, writeback, Cholesky and substitution sequencer
// ============================================================================

module solver_seq (
    input  wire        clk,
    input  wire        rst,

    input  wire        gain_start,
    output reg         gain_done,
    output reg         gain_ok,
    output reg  [31:0] gain_result,
    output reg  [5:0]  gain_exponent,
    input  wire        fit_start,
    output reg         fit_done,
    output reg         fit_overflow,
    input  wire        solve_start,
    output reg         solve_done,
    output reg         solve_pivot_fail,
    input  wire        refresh_start,
    output wire        refresh_done,
    input  wire [31:0] cfg_gain_floor,
    input  wire [31:0] cfg_pivot_floor,
    input  wire        eq_write_lock,
    input  wire        gate_open_tx,

    output reg  [31:0] norm_gain,
    input  wire [31:0] gain_peak,

    output reg         sv_select,
    output reg         sv_flush,
    output reg  [1:0]  sv_valid,
    output reg  [1:0]  sv_first,
    output reg  [1:0]  sv_last,
    output reg  [1:0]  sv_negate,
    output reg  [63:0] sv_a,
    output reg  [63:0] sv_b,
    output reg  [63:0] sv_init,
    input  wire [1:0]  res_valid,
    input  wire [2:0]  res_column,
    input  wire [43:0] res0_re,
    input  wire [43:0] res0_im,
    input  wire [43:0] res1_re,
    input  wire [43:0] res1_im,

    output wire        ref_we,
    output wire [7:0]  ref_addr,
    output wire [63:0] ref_wdata,

    input  wire        eq_win_req,
    input  wire        eq_win_we,
    input  wire [7:0]  eq_win_addr,
    input  wire [31:0] eq_win_wdata,
    input  wire [3:0]  eq_win_wstrb,
    output wire        eq_win_done,
    output wire [31:0] eq_win_rdata,
    output wire        eq_win_err
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [4:0] S_IDLE         = 5'd0;
    localparam [4:0] S_GAIN_SUMS    = 5'd1;
    localparam [4:0] S_GAIN_DIVIDE  = 5'd2;
    localparam [4:0] S_GAIN_WAIT    = 5'd3;
    localparam [4:0] S_GAIN_SQUARE  = 5'd4;
    localparam [4:0] S_GAIN_LEVEL   = 5'd5;
    localparam [4:0] S_GAIN_END     = 5'd6;
    localparam [4:0] S_FIT          = 5'd7;
    localparam [4:0] S_SCAN         = 5'd8;
    localparam [4:0] S_SCAN_WAIT    = 5'd9;
    localparam [4:0] S_ROW_DIAG     = 5'd11;
    localparam [4:0] S_ROW_PIVOT    = 5'd12;
    localparam [4:0] S_ROW_RSQRT    = 5'd13;
    localparam [4:0] S_ROW_ELEMENT  = 5'd14;
    localparam [4:0] S_ROW_DRAIN    = 5'd15;
    localparam [4:0] S_BACK_READ    = 5'd16;
    localparam [4:0] S_BACK_WAIT    = 5'd17;
    localparam [4:0] S_SOLVE_END    = 5'd18;
    localparam [4:0] S_REFRESH      = 5'd19;

    localparam [3:0] TAG_NONE       = 4'd0;
    localparam [3:0] TAG_SCAN       = 4'd1;
    localparam [3:0] TAG_INIT_DIAG  = 4'd3;
    localparam [3:0] TAG_DIAG_OP    = 4'd4;
    localparam [3:0] TAG_INIT_ELEM  = 4'd5;
    localparam [3:0] TAG_ELEM_OP    = 4'd6;
    localparam [3:0] TAG_BACK_DIAG  = 4'd7;
    localparam [3:0] TAG_BACK_Z     = 4'd8;
    localparam [3:0] TAG_BACK_OP    = 4'd9;

    localparam [47:0] DIAGONAL_LOAD = 48'h10_0000;
    localparam [3:0]  SHIFT_LIMIT   = 4'd8;
    localparam [6:0]  COEF_BASE     = 7'd90;

    // Word of entry (i, j), i <= j <= 12, in the augmented upper triangle
    function [6:0] entry_word;
        input [3:0] i;
        input [3:0] j;
        reg   [6:0] base;
        begin
            case (i)
                4'd0:    base = 7'd0;
                4'd1:    base = 7'd13;
                4'd2:    base = 7'd25;
                4'd3:    base = 7'd36;
                4'd4:    base = 7'd46;
                4'd5:    base = 7'd55;
                4'd6:    base = 7'd63;
                4'd7:    base = 7'd70;
                4'd8:    base = 7'd76;
                4'd9:    base = 7'd81;
                4'd10:   base = 7'd85;
                default: base = 7'd88;
            endcase
            entry_word = base + {3'd0, j} - {3'd0, i};
        end
    endfunction

    function [5:0] bit_length;
        input [43:0] value;
        integer      n;
        begin
            bit_length = 6'd0;
            for (n = 0; n < 44; n = n + 1) begin
                if (value[n]) begin
                    bit_length = n[5:0] + 6'd1;
                end
            end
        end
    endfunction

    // Column shift from a bit length: min(8, (30 - bits) / 2), bits <= 30
    function [3:0] column_shift;
        input [5:0] bits;
        reg   [5:0] room;
        begin
            room = (bits >= 6'd30) ? 6'd0 : (6'd30 - bits);
            column_shift = (room[5:1] > {1'b0, SHIFT_LIMIT}) ? SHIFT_LIMIT : room[4:1];
        end
    endfunction

    function [15:0] saturate_sym;
        input [51:0] value;
        begin
            if ($signed(value) > 52'sd32767) begin
                saturate_sym = 16'h7FFF;
            end else if ($signed(value) < -52'sd32767) begin
                saturate_sym = 16'h8001;
            end else begin
                saturate_sym = value[15:0];
            end
        end
    endfunction

    function [31:0] saturate_32;
        input [48:0] value;
        begin
            if ($signed(value) > 49'sh0_7FFF_FFFF) begin
                saturate_32 = 32'h7FFF_FFFF;
            end else if ($signed(value) < -49'sh0_8000_0000) begin
                saturate_32 = 32'h8000_0000;
            end else begin
                saturate_32 = value[31:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Start pulses and array results, registered at the region boundary
    // ------------------------------------------------------------------------

    reg        start_gain;
    reg        start_fit;
    reg        start_solve;
    reg        start_refresh;
    reg [1:0]  r_valid;
    reg [2:0]  r_column;
    reg [43:0] r0_re;
    reg [43:0] r0_im;
    reg [43:0] r1_re;
    reg [43:0] r1_im;
    reg [31:0] peak;

    always @(posedge clk) begin
        if (rst) begin
            start_gain    <= 1'b0;
            start_fit     <= 1'b0;
            start_solve   <= 1'b0;
            start_refresh <= 1'b0;
            r_valid       <= 2'b00;
        end else begin
            start_gain    <= gain_start;
            start_fit     <= fit_start;
            start_solve   <= solve_start;
            start_refresh <= refresh_start;
            r_valid       <= res_valid;
        end
    end

    always @(posedge clk) begin
        r_column <= res_column;
        r0_re    <= res0_re;
        r0_im    <= res0_im;
        r1_re    <= res1_re;
        r1_im    <= res1_im;
        peak     <= gain_peak;
    end

    wire any_start = start_gain | start_fit | start_solve | start_refresh;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [4:0]  state;
    reg [3:0]  row;
    reg [3:0]  column;
    reg [3:0]  term;
    reg [1:0]  divide_step;
    reg [6:0]  entry_count;
    reg [3:0]  write_count;
    reg        write_pending;
    reg        second;

    // gain pass sums and results
    reg [43:0] obs_energy;
    reg        obs_zero;
    reg        gain_above;
    reg [14:0] norm_level;
    reg [5:0]  energy_bits;
    reg [2:0]  steps;

    // solver
    reg [3:0]  shift   [0:12];
    reg [3:0]  shift_ref;
    reg [14:0] row_mantissa;
    reg [3:0]  row_exponent;
    reg [3:0]  spread;

    // ------------------------------------------------------------------------
    // Divider and reciprocal square root
    // ------------------------------------------------------------------------

    // The divider loads its operands in its start cycle. For a pivot that is
    // the first S_ROW_RSQRT cycle, when r0_re still holds the pivot: the
    // array repeats column 0's last sum and no lane 0 product is in flight.
    // The gain divisions rely on the same repeat. After the unload r0 shows
    // column 0's sum (corr) again and r1_re column 1's (Ex), and both stay
    // until the square product of S_GAIN_SQUARE enters the columns.
    reg         root_start;
    wire        root_pivot = (state == S_ROW_RSQRT);
    wire [1:0]  root_mode  = root_pivot ? 2'd2 : {1'b0, ~divide_step[1]};
    wire [43:0] root_a     = divide_step[0] ? r0_im : r0_re;
    wire [43:0] root_b     = root_pivot ? r0_re : (divide_step[1] ? obs_energy : r1_re);
    wire        root_done;
    wire [15:0] root_result;
    wire [3:0]  root_shift;

    solver_rsqrt u_rsqrt (
        .clk          (clk),
        .rst          (rst),
        .start        (root_start),
        .mode         (root_mode),
        .value_a      (root_a),
        .value_b      (root_b),
        .done         (root_done),
        .result       (root_result),
        .result_shift (root_shift)
    );

    // ------------------------------------------------------------------------
    // Equation SRAM port: reads from the slot sequence, writes in free slots
    // ------------------------------------------------------------------------

    reg         slot_read;
    reg  [6:0]  slot_addr;
    reg  [3:0]  slot_tag;
    reg  [3:0]  slot_index;
    reg         slot_last;
    reg         slot_solo;

    reg         mem_ce;
    reg         mem_we;
    reg  [6:0]  mem_addr;
    reg  [63:0] mem_wdata;
    wire [63:0] mem_rdata;
    reg  [63:0] eq_data;

    // One write entry, loaded only when a result arrives. Every element
    // leaves a free slot before its successor's result, so a new write never
    // finds the entry still waiting. An entry can leave in the cycle it is
    // loaded, and the fit loads its sums in consecutive cycles.
    reg         push;
    reg         pending;
    reg  [6:0]  push_addr;
    reg  [63:0] push_data;

    wire        waiting = push | pending;
    wire        pop     = ~slot_read & waiting;

    always @(posedge clk) begin
        if (rst | any_start) begin
            pending <= 1'b0;
        end else begin
            pending <= waiting & ~pop;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mem_ce <= 1'b0;
            mem_we <= 1'b0;
        end else begin
            mem_ce <= slot_read | pop;
            mem_we <= pop;
        end
    end

    always @(posedge clk) begin
        mem_addr  <= slot_read ? slot_addr : push_addr;
        mem_wdata <= push_data;
        eq_data   <= mem_rdata;
    end

    // Refresh reads coefficients through the same port
    wire        refresh_active = (state == S_REFRESH);
    wire        coef_rd_en;
    wire [3:0]  coef_rd_index;

    wire        hw_ce    = refresh_active ? coef_rd_en : mem_ce;
    wire        hw_we    = ~refresh_active & mem_we;
    wire [6:0]  hw_addr  = refresh_active ? (COEF_BASE + {3'd0, coef_rd_index}) : mem_addr;

    sram_128x64 u_eq (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (hw_ce),
        .hw_we          (hw_we),
        .hw_addr        (hw_addr),
        .hw_wdata       (mem_wdata),
        .hw_rdata       (mem_rdata),
        .win_req        (eq_win_req),
        .win_we         (eq_win_we),
        .win_addr       (eq_win_addr),
        .win_wdata      (eq_win_wdata),
        .win_wstrb      (eq_win_wstrb),
        .win_write_lock (eq_write_lock),
        .win_done       (eq_win_done),
        .win_rdata      (eq_win_rdata),
        .win_err        (eq_win_err)
    );

    // Slot attributes wait out the read latency (port flop, macro, eq_data)
    reg [3:0] tag       [0:2];
    reg [3:0] tag_index [0:2];
    reg [2:0] tag_last;
    reg [2:0] tag_solo;

    always @(posedge clk) begin
        if (rst | any_start) begin
            tag[0] <= TAG_NONE;
            tag[1] <= TAG_NONE;
            tag[2] <= TAG_NONE;
        end else begin
            tag[0] <= slot_tag;
            tag[1] <= tag[0];
            tag[2] <= tag[1];
        end
    end

    always @(posedge clk) begin
        tag_index[0] <= slot_index;
        tag_index[1] <= tag_index[0];
        tag_index[2] <= tag_index[1];
        tag_last     <= {tag_last[1:0], slot_last};
        tag_solo     <= {tag_solo[1:0], slot_solo};
    end

    // ------------------------------------------------------------------------
    // Slot sequence
    // ------------------------------------------------------------------------

    // A product reads its two operands in consecutive slots. The first word
    // waits in the read preparation and the second goes to the lane straight
    // from the port, so U'_ki comes before U'_kj and U'_ik before a_k.
    wire [3:0] row_last  = row - 4'd1;
    wire       term_end  = (term == row_last);
    wire       back_end  = (term == 4'd11);

    always @(*) begin
        slot_read  = 1'b0;
        slot_addr  = 7'd0;
        slot_tag   = TAG_NONE;
        slot_index = term;
        slot_last  = term_end;
        slot_solo  = (row == 4'd0);
        case (state)
            S_SCAN: begin
                slot_read  = 1'b1;
                slot_addr  = entry_word(term, term);
                slot_tag   = TAG_SCAN;
            end
            S_ROW_DIAG: begin
                if (column == 4'd0) begin
                    slot_read  = 1'b1;
                    slot_addr  = entry_word(row, row);
                    slot_tag   = TAG_INIT_DIAG;
                    slot_index = row;
                end else begin
                    slot_read = 1'b1;
                    slot_addr = entry_word(term, row);
                    slot_tag  = TAG_DIAG_OP;
                end
            end
            S_ROW_ELEMENT: begin
                if (write_pending) begin
                    slot_tag = TAG_NONE;
                end else if (term == 4'd15) begin
                    slot_read  = 1'b1;
                    slot_addr  = entry_word(row, column);
                    slot_tag   = TAG_INIT_ELEM;
                    slot_index = column;
                end else if (~second) begin
                    slot_read = 1'b1;
                    slot_addr = entry_word(term, row);
                    slot_tag  = TAG_ELEM_OP;
                end else begin
                    slot_read = 1'b1;
                    slot_addr = entry_word(term, column);
                end
            end
            S_BACK_READ: begin
                slot_read = 1'b1;
                slot_solo = (row == 4'd11);
                slot_last = back_end;
                if (column == 4'd0) begin
                    slot_addr = entry_word(row, row);
                    slot_tag  = TAG_BACK_DIAG;
                end else if (column == 4'd1) begin
                    slot_addr = entry_word(row, 4'd12);
                    slot_tag  = TAG_BACK_Z;
                end else if (column == 4'd2) begin
                    // Free slot: the previous row's coefficient is written
                    // here, before its read.
                    slot_read = 1'b0;
                end else if (~second) begin
                    slot_addr = entry_word(row, term);
                    slot_tag  = TAG_BACK_OP;
                end else begin
                    slot_addr = COEF_BASE + {3'd0, term};
                end
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane 0 operations from returning reads
    // ------------------------------------------------------------------------

    // Stage A registers the first operand, shifted as its tag needs, and
    // stage B adds the diagonal load, saturates and drives the lane together
    // with the second operand, which is on eq_data in that cycle.
    wire [3:0]  tag_now    = tag[2];
    wire [3:0]  tag_k      = tag_index[2];
    wire [31:0] data_re    = eq_data[31:0];
    wire [31:0] data_im    = eq_data[63:32];
    wire [31:0] data_entry = {eq_data[47:32], eq_data[15:0]};
    wire [5:0]  data_bits  = bit_length(data_re[31] ? 44'd0 : {12'd0, data_re});
    wire [3:0]  tag_shift  = (tag_k > 4'd12) ? 4'd0 : shift[tag_k];
    wire [3:0]  row_shift  = (row > 4'd12) ? 4'd0 : shift[row];
    wire [4:0]  pair_shift = {1'b0, row_shift} + {1'b0, tag_shift};
    wire [3:0]  lift       = 4'd12 + shift_ref - shift[12];
    wire [3:0]  drop       = tag_shift - shift_ref;
    wire        data_wide  = (tag_now == TAG_INIT_DIAG) | (tag_now == TAG_INIT_ELEM);

    // A right shift by drop (0 to 8) is taken as a left shift by 9 - drop,
    // read from bit 8 upwards, so one left shifter serves every tag.
    reg  [4:0]  prep_amount;

    always @(*) begin
        case (tag_now)
            TAG_INIT_DIAG, TAG_INIT_ELEM: prep_amount = pair_shift;
            TAG_BACK_Z:                   prep_amount = {1'b0, lift};
            TAG_BACK_OP:                  prep_amount = 5'd9 - {1'b0, drop};
            default:                      prep_amount = 5'd0;
        endcase
    end

    wire [31:0] source_re = data_wide ? data_re : {{16{eq_data[15]}}, eq_data[15:0]};
    wire [31:0] source_im = data_wide ? data_im : {{16{eq_data[47]}}, eq_data[47:32]};

    reg  [3:0]  prep_tag;
    reg         prep_last;
    reg         prep_solo;
    reg  [48:0] prep_re;
    reg  [48:0] prep_im;

    always @(posedge clk) begin
        if (rst | any_start) begin
            prep_tag <= TAG_NONE;
        end else begin
            prep_tag <= tag_now;
        end
    end

    always @(posedge clk) begin
        prep_last  <= tag_last[2];
        prep_solo  <= tag_solo[2];
        prep_re    <= {{17{source_re[31]}}, source_re} << prep_amount;
        prep_im    <= {{17{source_im[31]}}, source_im} << prep_amount;
    end

    wire [48:0] load_diag  = prep_re + {1'b0, DIAGONAL_LOAD};
    wire [31:0] prep_entry = {prep_im[15:0], prep_re[15:0]};
    wire [16:0] round_re   = prep_re[24:8] + 17'd1;
    wire [16:0] round_im   = prep_im[24:8] + 17'd1;
    wire [15:0] back_re    = round_re[16:1];
    wire [15:0] back_im    = 16'd0 - round_im[16:1];

    reg         lane0_valid;
    reg         lane0_first;
    reg         lane0_last;
    reg  [31:0] lane0_a;
    reg  [31:0] lane0_b;
    reg  [63:0] lane0_init;

    // The preload opens every dot product as a zero product, so the products
    // that follow need no held copy of it. The column reads the preload only
    // with the first flag.
    always @(*) begin
        lane0_valid = 1'b0;
        lane0_first = 1'b0;
        lane0_last  = prep_last;
        lane0_a     = 32'd0;
        lane0_b     = 32'd0;
        lane0_init  = {prep_im[31:0], prep_re[31:0]};
        case (prep_tag)
            TAG_INIT_DIAG: begin
                lane0_valid = 1'b1;
                lane0_first = 1'b1;
                lane0_last  = prep_solo;
                lane0_init  = {32'd0, saturate_32(load_diag)};
            end
            TAG_DIAG_OP: begin
                lane0_valid = 1'b1;
                lane0_a     = prep_entry;
                lane0_b     = prep_entry;
            end
            TAG_INIT_ELEM: begin
                lane0_valid = 1'b1;
                lane0_first = 1'b1;
                lane0_last  = prep_solo;
                lane0_init  = {saturate_32(prep_im), saturate_32(prep_re)};
            end
            TAG_ELEM_OP: begin
                lane0_valid = 1'b1;
                lane0_a     = prep_entry;
                lane0_b     = data_entry;
            end
            TAG_BACK_Z: begin
                lane0_valid = 1'b1;
                lane0_first = 1'b1;
                lane0_last  = prep_solo;
            end
            TAG_BACK_OP: begin
                lane0_valid = 1'b1;
                lane0_a     = {back_im, back_re};
                lane0_b     = data_entry;
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane 0 results: reduction ahead of the lane 1 scaling product
    // ------------------------------------------------------------------------

    // One rounding shifter serves the fit writeback (shift e) and the
    // reduction of a dot product before its scaling (16 - t - spread, which
    // turns into a left shift for small pivots). The value is first shifted
    // one place short, and the rounding add follows in the next stage.
    reg  [4:0]  reduce_amount;
    reg         reduce_valid;
    reg  [33:0] reduce_re;
    reg  [33:0] reduce_im;

    always @(*) begin
        if (state == S_FIT) begin
            reduce_amount = {gain_exponent[4:0]} + 5'd8;
        end else if (state == S_BACK_WAIT) begin
            reduce_amount = 5'd24 - {1'b0, row_exponent} - {1'b0, spread};
        end else begin
            reduce_amount = 5'd24 - {1'b0, row_exponent};
        end
    end

    wire reduce_take = r_valid[0] & ((state == S_FIT) | (state == S_ROW_ELEMENT) |
                                     (state == S_ROW_DRAIN) | (state == S_BACK_WAIT));

    always @(posedge clk) begin
        if (rst | any_start) begin
            reduce_valid <= 1'b0;
        end else begin
            reduce_valid <= reduce_take;
        end
    end

    wire [52:0] shift_re = $signed({r0_re, 9'd0}) >>> reduce_amount;
    wire [52:0] shift_im = $signed({r0_im, 9'd0}) >>> reduce_amount;
    wire        fits_re  = (shift_re[52:33] == {20{shift_re[52]}});
    wire        fits_im  = (shift_im[52:33] == {20{shift_im[52]}});

    // A value outside 34 bits is clamped to them. Its rounded half still
    // lies beyond both limits below, so stores and lane 1 saturate as before.
    always @(posedge clk) begin
        reduce_re <= fits_re ? shift_re[33:0] : {shift_re[52], {33{~shift_re[52]}}};
        reduce_im <= fits_im ? shift_im[33:0] : {shift_im[52], {33{~shift_im[52]}}};
    end

    wire [34:0] rounded_re = {reduce_re[33], reduce_re} + 35'd1;
    wire [34:0] rounded_im = {reduce_im[33], reduce_im} + 35'd1;
    wire [33:0] reduced_re = rounded_re[34:1];
    wire [33:0] reduced_im = rounded_im[34:1];

    // Writeback limit: stored values stay inside +-2^30
    wire        store_over_re = ($signed(reduced_re) > 34'sh0_3FFF_FFFF) | ($signed(reduced_re) < -34'sh0_4000_0000);
    wire        store_over_im = ($signed(reduced_im) > 34'sh0_3FFF_FFFF) | ($signed(reduced_im) < -34'sh0_4000_0000);
    wire [31:0] store_re      = store_over_re ? (reduced_re[33] ? 32'hC000_0000 : 32'h3FFF_FFFF) : reduced_re[31:0];
    wire [31:0] store_im      = store_over_im ? (reduced_im[33] ? 32'hC000_0000 : 32'h3FFF_FFFF) : reduced_im[31:0];
    wire [51:0] lane1_re      = {{18{reduced_re[33]}}, reduced_re};
    wire [51:0] lane1_im      = {{18{reduced_im[33]}}, reduced_im};

    wire [43:0] scaled_sum_re = r1_re + 44'h2000;
    wire [43:0] scaled_sum_im = r1_im + 44'h2000;
    wire [15:0] scaled_re     = saturate_sym({{22{scaled_sum_re[43]}}, scaled_sum_re[43:14]});
    wire [15:0] scaled_im     = saturate_sym({{22{scaled_sum_im[43]}}, scaled_sum_im[43:14]});

    // ------------------------------------------------------------------------
    // Array lanes
    // ------------------------------------------------------------------------

    wire [1:0]  refresh_valid;
    wire [1:0]  refresh_first;
    wire [1:0]  refresh_last;
    wire [63:0] refresh_a;
    wire [63:0] refresh_b;
    reg         square_issue;
    reg         level_issue;

    wire [19:0] peak_ceil    = peak[31:12] + {19'd0, (peak[11:0] != 12'd0)};
    wire [15:0] peak_reduced = (peak_ceil > 20'd32767) ? 16'd32767 : peak_ceil[15:0];
    wire [15:0] hsq_ceil     = r1_re[31:16] + {15'd0, (r1_re[15:0] != 16'd0)};
    wire [15:0] hsq_reduced  = (hsq_ceil > 16'd32767) ? 16'd32767 : hsq_ceil;

    always @(posedge clk) begin
        if (rst) begin
            sv_valid <= 2'b00;
            sv_flush <= 1'b0;
        end else begin
            sv_flush <= any_start;
            if (refresh_active) begin
                sv_valid <= refresh_valid;
            end else if (square_issue) begin
                sv_valid <= 2'b11;
            end else if (level_issue) begin
                sv_valid <= 2'b01;
            end else begin
                sv_valid <= {reduce_valid & (state != S_FIT), lane0_valid};
            end
        end
    end

    always @(posedge clk) begin
        if (refresh_active) begin
            sv_first  <= refresh_first;
            sv_last   <= refresh_last;
            sv_negate <= 2'b00;
            sv_a      <= refresh_a;
            sv_b      <= refresh_b;
            sv_init   <= 64'd0;
        end else if (square_issue) begin
            sv_first  <= 2'b11;
            sv_last   <= 2'b11;
            sv_negate <= 2'b00;
            sv_a      <= {norm_gain, gain_result};
            sv_b      <= {norm_gain, gain_result};
            sv_init   <= 64'd0;
        end else if (level_issue) begin
            sv_first  <= 2'b11;
            sv_last   <= 2'b11;
            sv_negate <= 2'b00;
            sv_a      <= {32'd0, 16'd0, peak_reduced};
            sv_b      <= {32'd0, 17'd0, norm_level};
            sv_init   <= 64'd0;
        end else begin
            sv_first  <= {1'b1, lane0_first};
            sv_last   <= {1'b1, lane0_last};
            sv_negate <= 2'b01;
            sv_a      <= {17'd0, row_mantissa, lane0_a};
            sv_b      <= {saturate_sym(lane1_im), saturate_sym(lane1_re), lane0_b};
            sv_init   <= lane0_init;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire [43:0] pivot        = r0_re;
    wire        pivot_fail   = ($signed(pivot) <= $signed({12'd0, cfg_pivot_floor}));
    wire [5:0]  energy_room  = (energy_bits > gain_exponent) ? (energy_bits - gain_exponent) : 6'd0;
    wire [43:0] level        = {6'd0, r0_re[43:6]};
    wire [2:0]  level_steps  = {2'd0, (level > 44'd54687)} + {2'd0, (level > 44'd70866)} +
                               {2'd0, (level > 44'd93749)} + {2'd0, (level > 44'd126108)};
    wire [6:0]  exponent_sum = {1'b0, energy_bits} + {4'd0, steps};
    wire        norm_saturated = (norm_gain[15:0] == 16'h7FFF) | (norm_gain[15:0] == 16'h8001) |
                                 (norm_gain[31:16] == 16'h7FFF) | (norm_gain[31:16] == 16'h8001);

    always @(posedge clk) begin
        if (rst) begin
            state            <= S_IDLE;
            sv_select        <= 1'b0;
            gain_done        <= 1'b0;
            fit_done         <= 1'b0;
            solve_done       <= 1'b0;
            root_start       <= 1'b0;
            square_issue     <= 1'b0;
            level_issue      <= 1'b0;
            push             <= 1'b0;
        end else begin
            gain_done    <= 1'b0;
            fit_done     <= 1'b0;
            solve_done   <= 1'b0;
            root_start   <= 1'b0;
            square_issue <= 1'b0;
            level_issue  <= 1'b0;
            push         <= 1'b0;

            case (state)
                // gain pass sums arrive from columns 0, 1 and 2
                S_GAIN_SUMS: begin
                    if (r_valid[0] & (r_column == 3'd2)) begin
                        state       <= S_GAIN_DIVIDE;
                        divide_step <= 2'd0;
                        sv_select   <= 1'b1;
                    end
                end
                // Start after the unload, when r0 shows corr again. This
                // costs no cycle at C = 3, one at C = 4 and two at C = 5.
                S_GAIN_DIVIDE: begin
                    if (~r_valid[0]) begin
                        root_start <= 1'b1;
                        state      <= S_GAIN_WAIT;
                    end
                end
                S_GAIN_WAIT: begin
                    if (root_done) begin
                        divide_step <= divide_step + 2'd1;
                        if (divide_step == 2'd3) begin
                            state        <= S_GAIN_SQUARE;
                            square_issue <= 1'b1;
                        end else begin
                            state <= S_GAIN_DIVIDE;
                        end
                    end
                end
                S_GAIN_SQUARE: begin
                    if (r_valid == 2'b11) begin
                        state       <= S_GAIN_LEVEL;
                        level_issue <= 1'b1;
                    end
                end
                S_GAIN_LEVEL: begin
                    if (r_valid[0]) begin
                        state <= S_GAIN_END;
                    end
                end
                S_GAIN_END: begin
                    state     <= S_IDLE;
                    gain_done <= 1'b1;
                    sv_select <= 1'b0;
                end

                // fit writeback, entries 0 to 89 in arrival order
                S_FIT: begin
                    if (reduce_valid & (entry_count != 7'd90)) begin
                        push        <= 1'b1;
                        entry_count <= entry_count + 7'd1;
                    end
                    if ((entry_count == 7'd90) & ~waiting) begin
                        state    <= S_IDLE;
                        fit_done <= 1'b1;
                    end
                end

                // column shifts from the stored diagonal
                S_SCAN: begin
                    term <= term + 4'd1;
                    if (term == 4'd11) begin
                        state <= S_SCAN_WAIT;
                        term  <= 4'd0;
                    end
                end
                S_SCAN_WAIT: begin
                    term <= term + 4'd1;
                    if (term == 4'd3) begin
                        state  <= S_ROW_DIAG;
                        term   <= 4'd0;
                        column <= 4'd0;
                    end
                end

                // row of the factorization
                S_ROW_DIAG: begin
                    column <= 4'd1;
                    if (column != 4'd0) begin
                        term <= term + 4'd1;
                    end
                    if ((row == 4'd0) | ((column != 4'd0) & term_end)) begin
                        state <= S_ROW_PIVOT;
                    end
                end
                S_ROW_PIVOT: begin
                    if (r_valid[0]) begin
                        if (pivot_fail) begin
                            state            <= S_SOLVE_END;
                        end else begin
                            state      <= S_ROW_RSQRT;
                            root_start <= 1'b1;
                        end
                    end
                end
                S_ROW_RSQRT: begin
                    if (root_done) begin
                        state        <= S_ROW_ELEMENT;
                        push         <= 1'b1;
                        column       <= row + 4'd1;
                        term         <= 4'd15;
                        write_count  <= 4'd0;
                    end
                end
                S_ROW_ELEMENT: begin
                    if (write_pending) begin
                        if (column == 4'd12) begin
                            state <= S_ROW_DRAIN;
                        end
                        column <= column + 4'd1;
                        term   <= 4'd15;
                    end else if (term == 4'd15) begin
                        term <= (row == 4'd0) ? 4'd14 : 4'd0;
                    end else if (~second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        term   <= term_end ? 4'd14 : (term + 4'd1);
                    end
                    if (r_valid[1]) begin
                        push        <= 1'b1;
                        write_count <= write_count + 4'd1;
                    end
                end
                S_ROW_DRAIN: begin
                    if (r_valid[1]) begin
                        push        <= 1'b1;
                        write_count <= write_count + 4'd1;
                    end
                    if ((write_count == 4'd12 - row) & ~waiting) begin
                        term   <= 4'd0;
                        column <= 4'd0;
                        if (row == 4'd11) begin
                            state <= S_BACK_READ;
                            row   <= 4'd11;
                        end else begin
                            state <= S_ROW_DIAG;
                            row   <= row + 4'd1;
                        end
                    end
                end

                // back substitution, row 11 down to 0
                S_BACK_READ: begin
                    if (column == 4'd0) begin
                        column <= 4'd1;
                    end else if (column == 4'd1) begin
                        column <= 4'd2;
                        term   <= row + 4'd1;
                        if (row == 4'd11) begin
                            state <= S_BACK_WAIT;
                        end
                    end else if (column == 4'd2) begin
                        column <= 4'd3;
                    end else if (~second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        term   <= term + 4'd1;
                        if (back_end) begin
                            state <= S_BACK_WAIT;
                        end
                    end
                end
                S_BACK_WAIT: begin
                    if (r_valid[1]) begin
                        push <= 1'b1;
                        if (row == 4'd0) begin
                            state <= S_SOLVE_END;
                        end else begin
                            state  <= S_BACK_READ;
                            row    <= row - 4'd1;
                            column <= 4'd0;
                        end
                    end
                end
                S_SOLVE_END: begin
                    if (~waiting) begin
                        state      <= S_IDLE;
                        solve_done <= 1'b1;
                        sv_select  <= 1'b0;
                    end
                end

                S_REFRESH: begin
                    if (refresh_done) begin
                        state     <= S_IDLE;
                        sv_select <= 1'b0;
                    end
                end
                default: begin
                end
            endcase

            if (start_gain) begin
                state     <= S_GAIN_SUMS;
                sv_select <= 1'b0;
            end
            if (start_fit) begin
                state       <= S_FIT;
                sv_select   <= 1'b0;
                entry_count <= 7'd0;
            end
            if (start_solve) begin
                state     <= S_SCAN;
                sv_select <= 1'b1;
                row       <= 4'd0;
                term      <= 4'd0;
                second    <= 1'b0;
            end
            if (start_refresh) begin
                state     <= S_REFRESH;
                sv_select <= 1'b1;
            end
        end
    end

    // A gap cycle follows the reads of every element
    always @(*) begin
        write_pending = (state == S_ROW_ELEMENT) & (term == 4'd14);
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        // gain sums
        if ((state == S_GAIN_SUMS) & r_valid[0]) begin
            case (r_column)
                3'd1: begin
                    energy_bits <= bit_length(r0_re);
                end
                3'd2: begin
                    obs_energy <= r0_re;
                    obs_zero   <= (r0_re == 44'd0);
                end
                default: begin
                end
            endcase
        end

        // divider operands and quotients: g = c / Ex (Q14), h = conj(c) / Ey (Q11)
        if ((state == S_GAIN_WAIT) & root_done) begin
            case (divide_step)
                2'd0:    gain_result[15:0]  <= root_result;
                2'd1:    gain_result[31:16] <= root_result;
                2'd2:    norm_gain[15:0]    <= root_result;
                default: norm_gain[31:16]   <= 16'd0 - root_result;
            endcase
        end

        if ((state == S_GAIN_SQUARE) & (r_valid == 2'b11)) begin
            gain_above <= (r0_re >= {12'd0, cfg_gain_floor});
            norm_level <= hsq_reduced[14:0];
        end

        if (state == S_GAIN_LEVEL) begin
            steps <= level_steps;
        end
        if (state == S_GAIN_END) begin
            gain_exponent <= (exponent_sum > 7'd30) ? (exponent_sum[5:0] - 6'd30) : 6'd0;
            gain_ok       <= (energy_bits != 6'd0) & ~obs_zero & ~norm_saturated & gain_above;
        end

        if (start_fit) begin
            fit_overflow <= 1'b0;
        end else if ((state == S_FIT) & reduce_valid & (entry_count != 7'd90)) begin
            fit_overflow <= fit_overflow | store_over_re | store_over_im;
        end

        if (start_solve) begin
            solve_pivot_fail <= 1'b0;
        end else if ((state == S_ROW_PIVOT) & r_valid[0] & pivot_fail) begin
            solve_pivot_fail <= 1'b1;
        end

        // column shifts
        if (start_solve) begin
            shift[12] <= column_shift(energy_room);
            shift_ref <= column_shift(energy_room);
        end else if (tag_now == TAG_SCAN) begin
            shift[tag_k] <= column_shift(data_bits);
            if (column_shift(data_bits) < shift_ref) begin
                shift_ref <= column_shift(data_bits);
            end
        end

        if ((state == S_ROW_RSQRT) & root_done) begin
            row_mantissa <= root_result[14:0];
            row_exponent <= root_shift;
        end
        if (tag_now == TAG_BACK_DIAG) begin
            row_mantissa <= eq_data[14:0];
            row_exponent <= eq_data[35:32];
            spread       <= row_shift - shift_ref;
        end

        // write entry
        if (state == S_FIT) begin
            if (reduce_valid) begin
                push_addr <= entry_count;
                push_data <= {store_im, store_re};
            end
        end else if (state == S_ROW_RSQRT) begin
            if (root_done) begin
                push_addr <= entry_word(row, row);
                push_data <= {28'd0, root_shift, 17'd0, root_result[14:0]};
            end
        end else if (r_valid[1]) begin
            push_data <= {{16{scaled_im[15]}}, scaled_im, {16{scaled_re[15]}}, scaled_re};
            if (state == S_BACK_WAIT) begin
                push_addr <= COEF_BASE + {3'd0, row};
            end else begin
                push_addr <= entry_word(row, row + 4'd1 + write_count);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Refresh
    // ------------------------------------------------------------------------

    refresh_seq u_refresh (
        .clk           (clk),
        .rst           (rst),
        .refresh_start (start_refresh),
        .refresh_done  (refresh_done),
        .gate_open_tx  (gate_open_tx),
        .coef_rd_en    (coef_rd_en),
        .coef_rd_index (coef_rd_index),
        .coef_rd_data  (eq_data),
        .op_valid      (refresh_valid),
        .op_first      (refresh_first),
        .op_last       (refresh_last),
        .op_a          (refresh_a),
        .op_b          (refresh_b),
        .res_valid     (r_valid & {2{refresh_active}}),
        .res0_re       (r0_re),
        .res0_im       (r0_im),
        .res1_re       (r1_re),
        .res1_im       (r1_im),
        .ref_we        (ref_we),
        .ref_addr      (ref_addr),
        .ref_wdata     (ref_wdata)
    );

endmodule
