// ============================================================================
// tx_symbol_in.v : framer port, burst framing, symbol issue
// ============================================================================

module tx_symbol_in (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] sym_data,
    input  wire        sym_valid,
    output reg         sym_ready,

    input  wire        cfg_tx_enable,
    input  wire        dac_rst_in_core,
    input  wire        dac_phase_tgl,
    input  wire        gate_open_tx,
    input  wire        tx_busy,
    input  wire        swap_pending,
    input  wire        swap_done,

    output reg         tx_gate_req,
    output reg         tx_idle,
    output reg         tx_burst_active,
    output reg         tx_flush,
    output reg         ev_underrun,
    output reg         ev_reserved,
    output reg         ev_format,
    output reg         ev_abort,
    output reg         st_discarding,
    output reg         tap_valid,

    output reg         iss_valid,
    output reg         iss_zero,
    output reg         iss_first,
    output reg         iss_last,
    output reg  [4:0]  iss_symbol,
    output reg  [4:2]  iss_prev_symbol,
    output reg         iss_prev_none,
    output reg  [4:2]  iss_next_symbol,
    output reg         iss_next_none
);

    // ------------------------------------------------------------------------
    // Converter phase
    // ------------------------------------------------------------------------

    reg        tgl_last;
    reg  [1:0] slot_phase;
    reg        phase_known;

    wire dac_edge_seen = dac_phase_tgl ^ tgl_last;

    // dac_phase_tgl changes only at clk_dac edges, which coincide with every
    // fourth clk_core edge, so it is read here without a synchronizer. After
    // the edge of a change slot_phase is 1, and it is 3 in the cycle that
    // ends at the next clk_dac edge.
    always @(posedge clk) begin
        tgl_last <= dac_phase_tgl;
        if (dac_edge_seen) begin
            slot_phase <= 2'd1;
        end else begin
            slot_phase <= slot_phase + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            phase_known <= 1'b0;
            tap_valid   <= 1'b0;
        end else begin
            phase_known <= phase_known | dac_edge_seen;
            tap_valid   <= phase_known & (slot_phase == 2'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg [31:0] in_word;

    wire accept = sym_valid & sym_ready;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            in_word <= sym_data;
        end
    end

    // ------------------------------------------------------------------------
    // Word queue, two entries
    // ------------------------------------------------------------------------

    reg        a_valid;
    reg        a_first;
    reg        a_end;
    reg [2:0]  a_count;
    reg [24:0] a_symbols;
    reg        b_valid;
    reg        b_first;
    reg        b_end;
    reg [2:0]  b_count;
    reg [24:0] b_symbols;
    reg [2:0]  pointer;

    reg        in_burst;
    reg        bursting;
    reg        tail;
    reg [3:0]  tail_count;
    reg [3:0]  slot_count;
    reg [4:2]  prev_group;
    reg        swap_hold;

    // ------------------------------------------------------------------------
    // Symbol selection
    // ------------------------------------------------------------------------

    reg  [4:0] current_symbol;
    reg  [4:2] following_group;

    always @(*) begin
        case (pointer)
            3'd0:    current_symbol = a_symbols[4:0];
            3'd1:    current_symbol = a_symbols[9:5];
            3'd2:    current_symbol = a_symbols[14:10];
            3'd3:    current_symbol = a_symbols[19:15];
            default: current_symbol = a_symbols[24:20];
        endcase
    end

    always @(*) begin
        case (pointer)
            3'd0:    following_group = a_symbols[9:7];
            3'd1:    following_group = a_symbols[14:12];
            3'd2:    following_group = a_symbols[19:17];
            3'd3:    following_group = a_symbols[24:22];
            default: following_group = b_symbols[4:2];
        endcase
    end

    wire       more_in_word  = ({1'b0, pointer} + 4'd1) < {1'b0, a_count};
    wire [4:2] next_group    = more_in_word ? following_group : b_symbols[4:2];
    wire       next_none     = ~more_in_word & (a_end | ~b_valid);
    wire       underrun_cond = ~more_in_word & ~a_end & ~b_valid;

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    // A burst starts only on a phase that puts its first sample into the
    // crossing register in the cycle before a clk_dac edge, and only when its
    // first symbol's successor is known.
    wire successor_known = (a_count > 3'd1) | a_end | b_valid;
    wire start_ready     = a_valid & a_first & successor_known & gate_open_tx & phase_known & ~dac_rst_in_core & ~swap_hold;
    wire slot_due        = bursting & (slot_count == 4'd15);
    wire tail_end        = slot_due & tail & (tail_count == 4'd15);
    wire start_idle      = ~bursting & start_ready & (slot_phase == 2'd0);
    wire start_chained   = tail_end & start_ready;
    wire new_start       = start_idle | start_chained;
    wire symbol_issue    = new_start | (slot_due & ~tail & ~dac_rst_in_core);
    wire zero_issue      = slot_due & tail & (tail_count != 4'd15) & ~dac_rst_in_core;
    wire last_issue      = symbol_issue & next_none;
    wire underrun_now    = symbol_issue & ~new_start & underrun_cond;
    wire pop             = symbol_issue & ~more_in_word;

    // ------------------------------------------------------------------------
    // Word classification
    // ------------------------------------------------------------------------

    wire [2:0] in_count    = in_word[27:25];
    wire       in_start    = in_word[28];
    wire       in_end      = in_word[29];
    wire       format_bad  = (in_count == 3'd0) | (in_count > 3'd5);
    wire       burst_open  = in_burst & ~underrun_now;
    wire       push        = in_valid & ~format_bad & (burst_open | in_start) & ~dac_rst_in_core;
    wire       push_first  = ~burst_open;
    wire       discard_now = in_valid & ~format_bad & ~burst_open & ~in_start & ~dac_rst_in_core;
    wire       abort_now   = dac_rst_in_core & ~tx_flush & (bursting | a_valid | b_valid | in_valid | tx_busy);

    // ------------------------------------------------------------------------
    // Swap between bursts
    // ------------------------------------------------------------------------

    // A pending swap is held from the issue of a burst's last symbol, whose
    // table read is then two edges away, or while no burst runs and no start
    // word is held, until the table has swapped on a tx clock edge. The next
    // burst's first issue waits for swap_done. A start word held before the
    // swap is seen pending, with no burst running, goes ahead of it, and so
    // does a first issue in the cycle that first sees the swap pending.
    wire word_held      = a_valid | push;
    wire between_bursts = bursting ? tail : ~word_held;
    wire swap_hold_next = ~swap_done & swap_pending & ~new_start & (swap_hold | between_bursts);

    always @(posedge clk) begin
        if (rst) begin
            swap_hold <= 1'b0;
        end else begin
            swap_hold <= swap_hold_next;
        end
    end

    // ------------------------------------------------------------------------
    // Queue update
    // ------------------------------------------------------------------------

    wire a_kept       = pop ? b_valid : a_valid;
    wire a_valid_next = ~dac_rst_in_core & (a_kept | push);
    wire b_valid_next = ~dac_rst_in_core & ((~pop & b_valid) | (push & a_kept));

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            pointer <= 3'd0;
        end else begin
            a_valid <= a_valid_next;
            b_valid <= b_valid_next;
            if (pop | dac_rst_in_core) begin
                pointer <= 3'd0;
            end else if (symbol_issue) begin
                pointer <= pointer + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            a_first   <= b_first;
            a_end     <= b_end;
            a_count   <= b_count;
            a_symbols <= b_symbols;
        end
        if (push & ~a_kept) begin
            a_first   <= push_first;
            a_end     <= in_end;
            a_count   <= in_count;
            a_symbols <= in_word[24:0];
        end
        if (push & a_kept) begin
            b_first   <= push_first;
            b_end     <= in_end;
            b_count   <= in_count;
            b_symbols <= in_word[24:0];
        end
    end

    // ------------------------------------------------------------------------
    // Burst framing and slot timing
    // ------------------------------------------------------------------------

    wire bursting_next = ~dac_rst_in_core & (new_start | bursting & ~tail_end);

    always @(posedge clk) begin
        if (rst) begin
            in_burst      <= 1'b0;
            st_discarding <= 1'b0;
            bursting      <= 1'b0;
            tail          <= 1'b0;
            tail_count    <= 4'd0;
            slot_count    <= 4'd0;
            prev_group    <= 3'd0;
        end else begin
            if (dac_rst_in_core) begin
                in_burst <= 1'b0;
            end else if (push) begin
                in_burst <= ~in_end;
            end else if (underrun_now) begin
                in_burst <= 1'b0;
            end

            if (push & in_start) begin
                st_discarding <= 1'b0;
            end else if (discard_now | underrun_now | abort_now) begin
                st_discarding <= 1'b1;
            end

            bursting <= bursting_next;

            if (dac_rst_in_core) begin
                tail <= 1'b0;
            end else if (symbol_issue) begin
                tail <= last_issue;
            end

            if (last_issue) begin
                tail_count <= 4'd0;
            end else if (zero_issue) begin
                tail_count <= tail_count + 4'd1;
            end

            if (symbol_issue | zero_issue) begin
                slot_count <= 4'd0;
            end else begin
                slot_count <= slot_count + 4'd1;
            end

            if (symbol_issue) begin
                prev_group <= current_symbol[4:2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            iss_valid       <= 1'b0;
            iss_zero        <= 1'b0;
            iss_first       <= 1'b0;
            iss_last        <= 1'b0;
            iss_symbol      <= 5'd0;
            iss_prev_symbol <= 3'd0;
            iss_prev_none   <= 1'b1;
            iss_next_symbol <= 3'd0;
            iss_next_none   <= 1'b1;
        end else begin
            iss_valid <= symbol_issue | zero_issue;
            iss_zero  <= zero_issue;
            iss_first <= new_start;
            iss_last  <= last_issue;
            if (symbol_issue) begin
                iss_symbol      <= current_symbol;
                iss_prev_symbol <= prev_group;
                iss_prev_none   <= new_start;
                iss_next_symbol <= next_group;
                iss_next_none   <= next_none;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events and status
    // ------------------------------------------------------------------------

    wire held_next = a_valid_next | b_valid_next | accept;
    wire busy_next = held_next | bursting_next | tx_busy | dac_rst_in_core;

    always @(posedge clk) begin
        if (rst) begin
            ev_underrun     <= 1'b0;
            ev_reserved     <= 1'b0;
            ev_format       <= 1'b0;
            ev_abort        <= 1'b0;
            tx_flush        <= 1'b0;
            tx_gate_req     <= 1'b0;
            tx_idle         <= 1'b0;
            tx_burst_active <= 1'b0;
        end else begin
            ev_underrun     <= underrun_now;
            ev_reserved     <= in_valid & (in_word[31:30] != 2'b00);
            ev_format       <= in_valid & format_bad;
            ev_abort        <= abort_now;
            tx_flush        <= dac_rst_in_core;
            tx_gate_req     <= busy_next;
            tx_idle         <= ~busy_next | swap_hold_next;
            tx_burst_active <= bursting_next | tx_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Ready flop
    // ------------------------------------------------------------------------

    // Room is counted for the word that may be handshaken now, so the queue
    // and the input register never hold more than two words together.
    wire [1:0] queued_next = {1'b0, a_valid_next} + {1'b0, b_valid_next};
    wire [1:0] held_count  = queued_next + {1'b0, accept};
    wire       ready_next  = cfg_tx_enable & ~dac_rst_in_core & (held_count < 2'd2);

    // The synchronized reset clears the flop asynchronously, in the cycle
    // before the domain's flops take their reset, so no word is taken on
    // that edge and every handshake is seen by all flops alike.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sym_ready <= 1'b0;
        end else begin
            sym_ready <= ready_next;
        end
    end

endmodule
