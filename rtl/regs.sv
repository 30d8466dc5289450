// Register file in clk_core, the single copy of every register. A request
// from the bridge is seen when the synchronized req differs from ack. We take
// its fields into registers in that cycle, decode and execute in the next, and
// answer by toggling ack together with rdata and error. core_down is set by
// reset and stays set until the bridge echoes it on down_seen. No request is
// taken meanwhile, and when the echo arrives the bridge has cleared req, so
// ack is cleared to match it. The registers that only a transfer loads are
// clocked only at reset and while a transfer is taken or executed.
module regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_enable,
    input  logic         req,
    input  logic         write,
    input  logic [11:2]  addr,
    input  logic [31:0]  wdata,
    output logic [31:0]  rdata,
    output logic         error,
    output logic         ack,
    output logic         core_down,
    input  logic         down_seen,
    output logic         cancel_en,
    output logic         auto_update,
    output logic [31:0]  nco_freq,
    output logic [4:0]   rx_align,
    output logic [2:0]   start_fill,
    output logic [4:0]   load_shift,
    output logic [23:0]  pivot_min,
    output logic         align_write,
    output logic         cmd_update_start,
    output logic         cmd_update_abort,
    output logic         cmd_swap_taps,
    output logic         sw_tap_we,
    output logic [3:0]   sw_tap_idx,
    output logic [23:0]  sw_tap_re,
    output logic [23:0]  sw_tap_im,
    input  logic [287:0] active_re,
    input  logic [287:0] active_im,
    input  logic [287:0] shadow_re,
    input  logic [287:0] shadow_im,
    input  logic         running,
    input  logic         update_busy,
    input  logic         swap_pending,
    input  logic         fifo_ovf,
    input  logic         fifo_udf,
    input  logic         tx_drop,
    input  logic         align_fix,
    input  logic         update_done,
    input  logic         update_abort,
    input  logic         vis_valid,
    input  logic [3:0]   vis_offset,
    input  logic [3:0]   fill_now
);

    localparam int TAPS = 12;
    localparam int COUNTERS = 6;
    localparam logic [31:0] ID_VALUE = 32'h494D_3243;

    // word offsets
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CTRL        = 10'h001;
    localparam logic [9:0] ADDR_CMD         = 10'h002;
    localparam logic [9:0] ADDR_STATUS      = 10'h003;
    localparam logic [9:0] ADDR_NCO_FREQ    = 10'h004;
    localparam logic [9:0] ADDR_ALIGN       = 10'h005;
    localparam logic [9:0] ADDR_SOLVE       = 10'h006;
    localparam logic [9:0] ADDR_VISIBLE     = 10'h007;
    localparam logic [9:0] ADDR_FILL        = 10'h008;
    localparam logic [9:0] ADDR_FIFO_EVENTS = 10'h009;
    localparam logic [9:0] ADDR_TX_EVENTS   = 10'h00A;
    localparam logic [9:0] ADDR_UPDATES     = 10'h00B;

    logic        req_sync;
    logic        seen_sync;
    logic        take;
    logic        busy;
    logic        op_write;
    logic [11:2] op_addr;
    logic [31:0] op_wdata;
    logic        decode_error;
    logic        refused;
    logic [31:0] read_value;
    logic        write_now;
    logic [3:0]  tap_index;
    logic        tap_page_active;
    logic        tap_page_shadow;
    logic        tap_imag;
    logic [23:0] active_re_word [16];
    logic [23:0] active_im_word [16];
    logic [23:0] shadow_re_word [16];
    logic [23:0] shadow_im_word [16];
    logic        clear_stats;
    logic [4:0]  sticky;
    logic        done_seen;
    logic [COUNTERS-1:0] events;
    logic [15:0] count [COUNTERS];
    logic [7:0]  vis_seen;
    logic [3:0]  fill_least;
    logic [3:0]  fill_most;

    // crossings from hclk
    sync_cell u_req_sync (
        .clk  (clk),
        .clear(1'b0),
        .d    (req),
        .q    (req_sync)
    );

    sync_cell u_seen_sync (
        .clk  (clk),
        .clear(1'b0),
        .d    (down_seen),
        .q    (seen_sync)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            core_down <= 1'b1;
        end else if (seen_sync) begin
            core_down <= 1'b0;
        end
    end

    // request
    assign take = req_sync != ack && !core_down && !busy;

    // transfer clock
    logic host_clk;

    clock_gate u_host_gate (
        .clk         (clk),
        .enable      (rst || take || busy),
        .test_enable (test_enable),
        .gated_clk   (host_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else begin
            busy <= take;
        end
    end

    // The bridge holds these fields from its req change until ack answers,
    // and take follows the synchronized req, so they are stable here.
    always_ff @(posedge host_clk) begin
        if (take) begin
            op_write <= write;
            op_addr  <= addr;
            op_wdata <= wdata;
        end
    end

    // Tap views, padded to the 16 codes of tap_index so that no select runs
    // past the end. Indexes 12 to 15 are unmapped and never read.
    for (genvar tap = 0; tap < 16; tap++) begin : g_tap
        if (tap < TAPS) begin : g_real
            assign active_re_word[tap] = active_re[24*tap +: 24];
            assign active_im_word[tap] = active_im[24*tap +: 24];
            assign shadow_re_word[tap] = shadow_re[24*tap +: 24];
            assign shadow_im_word[tap] = shadow_im[24*tap +: 24];
        end else begin : g_pad
            assign active_re_word[tap] = '0;
            assign active_im_word[tap] = '0;
            assign shadow_re_word[tap] = '0;
            assign shadow_im_word[tap] = '0;
        end
    end

    assign tap_page_active = op_addr[11:8] == 4'h1;
    assign tap_page_shadow = op_addr[11:8] == 4'h2;
    assign tap_index       = op_addr[6:3];
    assign tap_imag        = op_addr[2];

    // decode and read
    always_comb begin
        read_value   = '0;
        decode_error = 1'b0;
        if (op_addr[11:8] == 4'h0) begin
            case (op_addr[11:2])
                ADDR_ID:          read_value = ID_VALUE;
                ADDR_CTRL:        read_value = {30'd0, auto_update, cancel_en};
                ADDR_CMD:         read_value = '0;
                ADDR_STATUS:      read_value = {18'd0, done_seen, sticky, 5'd0, swap_pending, update_busy, running};
                ADDR_NCO_FREQ:    read_value = nco_freq;
                ADDR_ALIGN:       read_value = {21'd0, start_fill, 3'd0, rx_align};
                ADDR_SOLVE:       read_value = {pivot_min, 3'd0, load_shift};
                ADDR_VISIBLE:     read_value = {24'd0, vis_seen};
                ADDR_FILL:        read_value = {12'd0, fill_most, 4'd0, fill_least, 4'd0, fill_now};
                ADDR_FIFO_EVENTS: read_value = {count[1], count[0]};
                ADDR_TX_EVENTS:   read_value = {count[3], count[2]};
                ADDR_UPDATES:     read_value = {count[5], count[4]};
                default:          decode_error = 1'b1;
            endcase
        end else if ((tap_page_active || tap_page_shadow) && op_addr[7] == 1'b0 && tap_index < 4'(TAPS)) begin
            case ({tap_page_shadow, tap_imag})
                2'b00:   read_value = {{8{active_re_word[tap_index][23]}}, active_re_word[tap_index]};
                2'b01:   read_value = {{8{active_im_word[tap_index][23]}}, active_im_word[tap_index]};
                2'b10:   read_value = {{8{shadow_re_word[tap_index][23]}}, shadow_re_word[tap_index]};
                default: read_value = {{8{shadow_im_word[tap_index][23]}}, shadow_im_word[tap_index]};
            endcase
        end else begin
            decode_error = 1'b1;
        end
    end

    assign refused   = op_write && tap_page_shadow && (update_busy || swap_pending);
    assign write_now = busy && op_write && !decode_error && !refused;

    // Answer. A reset leaves ack alone and it is cleared only once the echo
    // shows that the bridge has seen the reset, because a change of ack that
    // the bridge saw ahead of core_down would pass for the answer to a request.
    always_ff @(posedge clk) begin
        if (core_down && seen_sync) begin
            ack <= 1'b0;
        end else if (busy && !rst) begin
            ack <= !ack;
        end
    end

    // rdata and error are left out of reset, so a core reset never changes
    // them while the bridge may be sampling an answer.
    always_ff @(posedge host_clk) begin
        if (busy) begin
            rdata <= read_value;
            error <= decode_error || refused;
        end
    end

    // configuration
    always_ff @(posedge host_clk) begin
        if (rst) begin
            cancel_en   <= 1'b1;
            auto_update <= 1'b0;
            nco_freq    <= '0;
            rx_align    <= 5'd15;
            start_fill  <= 3'd4;
            load_shift  <= 5'd12;
            pivot_min   <= 24'd1;
        end else if (write_now) begin
            case (op_addr)
                ADDR_CTRL: begin
                    cancel_en   <= op_wdata[0];
                    auto_update <= op_wdata[1];
                end
                ADDR_NCO_FREQ: begin
                    nco_freq <= op_wdata;
                end
                ADDR_ALIGN: begin
                    rx_align   <= op_wdata[4:0];
                    start_fill <= op_wdata[10:8];
                end
                ADDR_SOLVE: begin
                    load_shift <= op_wdata[4:0];
                    pivot_min  <= op_wdata[31:8];
                end
                default: begin
                end
            endcase
        end
    end

    // pulses
    always_ff @(posedge clk) begin
        if (rst) begin
            align_write      <= 1'b0;
            cmd_update_start <= 1'b0;
            cmd_update_abort <= 1'b0;
            cmd_swap_taps    <= 1'b0;
            clear_stats      <= 1'b0;
        end else begin
            align_write      <= write_now && op_addr == ADDR_ALIGN;
            cmd_update_start <= write_now && op_addr == ADDR_CMD && op_wdata[0];
            cmd_update_abort <= write_now && op_addr == ADDR_CMD && op_wdata[1];
            clear_stats      <= write_now && op_addr == ADDR_CMD && op_wdata[2];
            cmd_swap_taps    <= write_now && op_addr == ADDR_CMD && op_wdata[3];
        end
    end

    // Shadow writes carry the other half of the tap from the shadow bank,
    // which cannot change meanwhile because the write is refused while the
    // solver or a swap owns the bank.
    always_ff @(posedge clk) begin
        if (rst) begin
            sw_tap_we <= 1'b0;
        end else begin
            sw_tap_we <= write_now && tap_page_shadow;
        end
    end

    always_ff @(posedge host_clk) begin
        if (write_now && tap_page_shadow) begin
            sw_tap_idx <= tap_index;
            sw_tap_re  <= tap_imag ? shadow_re_word[tap_index] : op_wdata[23:0];
            sw_tap_im  <= tap_imag ? op_wdata[23:0] : shadow_im_word[tap_index];
        end
    end

    // Sticky flags. An event in the cycle of a write-one-to-clear wins, so
    // no event is lost.
    always_ff @(posedge clk) begin
        if (rst) begin
            sticky <= '0;
        end else begin
            if (write_now && op_addr == ADDR_STATUS) begin
                sticky <= sticky & ~op_wdata[12:8];
            end
            if (fifo_ovf) begin
                sticky[0] <= 1'b1;
            end
            if (fifo_udf) begin
                sticky[1] <= 1'b1;
            end
            if (tx_drop) begin
                sticky[2] <= 1'b1;
            end
            if (update_abort) begin
                sticky[3] <= 1'b1;
            end
            if (align_fix) begin
                sticky[4] <= 1'b1;
            end
        end
    end

    // The completion flag sees every completed update, so it is clocked
    // free of the transfer gate, like the other flags.
    always_ff @(posedge clk) begin
        if (rst) begin
            done_seen <= 1'b0;
        end else if (update_done) begin
            done_seen <= 1'b1;
        end else if (write_now && op_addr == ADDR_STATUS && op_wdata[13]) begin
            done_seen <= 1'b0;
        end
    end

    // Event counters, saturating. An event in the clearing cycle counts one.
    assign events = {update_abort, update_done, align_fix, tx_drop, fifo_udf, fifo_ovf};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_count
        always_ff @(posedge clk) begin
            if (rst) begin
                count[index] <= '0;
            end else if (clear_stats) begin
                count[index] <= {15'd0, events[index]};
            end else if (events[index] && count[index] != 16'hFFFF) begin
                count[index] <= count[index] + 16'd1;
            end
        end
    end

    // visibility offsets seen since clear
    // A word seen in the clearing cycle sets its bit, as an event there starts
    // the counters at one. Offsets above 7 share bit 7.
    function automatic logic [7:0] offset_bit(input logic [3:0] offset);
        return offset > 4'd7 ? 8'h80 : 8'h01 << offset[2:0];
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            vis_seen <= '0;
        end else if (clear_stats) begin
            vis_seen <= vis_valid ? offset_bit(vis_offset) : 8'd0;
        end else if (vis_valid) begin
            vis_seen <= vis_seen | offset_bit(vis_offset);
        end
    end

    // Least and most fill since clear, with the same rule for the clearing cycle

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_least <= 4'hF;
            fill_most  <= 4'h0;
        end else if (clear_stats) begin
            fill_least <= running ? fill_now : 4'hF;
            fill_most  <= running ? fill_now : 4'h0;
        end else if (running) begin
            if (fill_now < fill_least) begin
                fill_least <= fill_now;
            end
            if (fill_now > fill_most) begin
                fill_most <= fill_now;
            end
        end
    end

endmodule
