// Unit testbench of ahb_bridge and regs with an AHB-Lite master of its own
`timescale 1ps / 1ps

module host_tb;

    localparam int TAPS = 12;

    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int DROPPED = 2;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CTRL        = 12'h004;
    localparam logic [11:0] CMD         = 12'h008;
    localparam logic [11:0] STATUS      = 12'h00C;
    localparam logic [11:0] NCO_FREQ    = 12'h010;
    localparam logic [11:0] ALIGN       = 12'h014;
    localparam logic [11:0] SOLVE       = 12'h018;
    localparam logic [11:0] VISIBLE     = 12'h01C;
    localparam logic [11:0] FILL        = 12'h020;
    localparam logic [11:0] FIFO_EVENTS = 12'h024;
    localparam logic [11:0] TX_EVENTS   = 12'h028;
    localparam logic [11:0] UPDATES     = 12'h02C;

    // clocks
    int hclk_ps;
    int core_ps;
    int drift_ps;
    int seed;
    logic hclk = 1'b0;
    logic clk_core = 1'b0;

    // AHB
    logic        hresetn = 1'b0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // crossing
    logic        req;
    logic        write;
    logic [11:2] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    logic        ack;
    logic        core_down;
    logic        down_seen;

    // core reset path as the top builds it: reset_sync, then two plain stages
    logic        rst_core_n = 1'b0;
    logic [1:0]  reset_sync_stage = '0;
    logic [1:0]  reset_plain_stage = '0;
    logic        rst;

    // core side
    logic         cancel_en;
    logic         auto_update;
    logic [31:0]  nco_freq;
    logic [4:0]   rx_align;
    logic [2:0]   start_fill;
    logic [4:0]   load_shift;
    logic [23:0]  pivot_min;
    logic         align_write;
    logic         cmd_update_start;
    logic         cmd_update_abort;
    logic         cmd_swap_taps;
    logic         sw_tap_we;
    logic [3:0]   sw_tap_idx;
    logic [23:0]  sw_tap_re;
    logic [23:0]  sw_tap_im;
    logic [287:0] active_re;
    logic [287:0] active_im;
    logic [287:0] shadow_re;
    logic [287:0] shadow_im;
    logic         running = 1'b0;
    logic         update_busy = 1'b0;
    logic         swap_pending = 1'b0;
    logic [5:0]   events = '0;
    logic         vis_valid = 1'b0;
    logic [3:0]   vis_offset = '0;
    logic [3:0]   fill_now = '0;

    logic [23:0] tap_active_re [TAPS];
    logic [23:0] tap_active_im [TAPS];
    logic [23:0] tap_shadow_re [TAPS];
    logic [23:0] tap_shadow_im [TAPS];

    int failures = 0;

    task automatic fail(input string text);
        failures++;
        $error("%0t ps: %s", $time, text);
    endtask

    // clock generation with a random phase
    initial begin
        if (!$value$plusargs("hclk_ps=%d", hclk_ps)) hclk_ps = 4000;
        if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 1000;
        if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
    end

    initial begin
        #1;
        #($urandom_range(0, hclk_ps - 1));
        forever begin
            #(hclk_ps / 2) hclk = ~hclk;
        end
    end

    // Every second half period of clk_core is stretched by drift_ps, so the
    // phase between the clocks sweeps slowly through a run.
    initial begin
        #1;
        #($urandom_range(0, core_ps - 1));
        forever begin
            #(core_ps / 2) clk_core = ~clk_core;
            #(core_ps / 2 + drift_ps) clk_core = ~clk_core;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reset_sync_stage <= '0;
        end else begin
            reset_sync_stage <= {reset_sync_stage[0], 1'b1};
        end
    end

    always @(posedge clk_core) begin
        reset_plain_stage <= {reset_plain_stage[0], reset_sync_stage[1]};
    end

    assign rst = !reset_plain_stage[1];

    // design
    assign hready = hreadyout;

    ahb_bridge u_bridge (
        .hclk     (hclk),
        .hresetn  (hresetn),
        .hsel     (hsel),
        .haddr    (haddr),
        .htrans   (htrans),
        .hwrite   (hwrite),
        .hsize    (hsize),
        .hwdata   (hwdata),
        .hready   (hready),
        .hrdata   (hrdata),
        .hreadyout(hreadyout),
        .hresp    (hresp),
        .req      (req),
        .write    (write),
        .addr     (addr),
        .wdata    (wdata),
        .rdata    (rdata),
        .error    (error),
        .ack      (ack),
        .core_down(core_down),
        .down_seen(down_seen)
    );

    regs u_regs (
        .clk             (clk_core),
        .rst             (rst),
        .test_enable     (1'b0),
        .req             (req),
        .write           (write),
        .addr            (addr),
        .wdata           (wdata),
        .rdata           (rdata),
        .error           (error),
        .ack             (ack),
        .core_down       (core_down),
        .down_seen       (down_seen),
        .cancel_en       (cancel_en),
        .auto_update     (auto_update),
        .nco_freq        (nco_freq),
        .rx_align        (rx_align),
        .start_fill      (start_fill),
        .load_shift      (load_shift),
        .pivot_min       (pivot_min),
        .align_write     (align_write),
        .cmd_update_start(cmd_update_start),
        .cmd_update_abort(cmd_update_abort),
        .cmd_swap_taps   (cmd_swap_taps),
        .sw_tap_we       (sw_tap_we),
        .sw_tap_idx      (sw_tap_idx),
        .sw_tap_re       (sw_tap_re),
        .sw_tap_im       (sw_tap_im),
        .active_re       (active_re),
        .active_im       (active_im),
        .shadow_re       (shadow_re),
        .shadow_im       (shadow_im),
        .running         (running),
        .update_busy     (update_busy),
        .swap_pending    (swap_pending),
        .fifo_ovf        (events[0]),
        .fifo_udf        (events[1]),
        .tx_drop         (events[2]),
        .align_fix       (events[3]),
        .update_done     (events[4]),
        .update_abort    (events[5]),
        .vis_valid       (vis_valid),
        .vis_offset      (vis_offset),
        .fill_now        (fill_now)
    );

    // tap bank stand-in
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            active_re[24*tap +: 24] = tap_active_re[tap];
            active_im[24*tap +: 24] = tap_active_im[tap];
            shadow_re[24*tap +: 24] = tap_shadow_re[tap];
            shadow_im[24*tap +: 24] = tap_shadow_im[tap];
        end
    end

    int shadow_writes = 0;

    always @(posedge clk_core) begin
        if (rst) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                tap_active_re[tap] <= '0;
                tap_active_im[tap] <= '0;
                tap_shadow_re[tap] <= '0;
                tap_shadow_im[tap] <= '0;
            end
        end else if (sw_tap_we) begin
            tap_shadow_re[sw_tap_idx] <= sw_tap_re;
            tap_shadow_im[sw_tap_idx] <= sw_tap_im;
            shadow_writes++;
        end
    end

    // pulse counters on the core outputs
    int count_align_write = 0;
    int count_update_start = 0;
    int count_update_abort = 0;
    int count_swap_taps = 0;

    always @(posedge clk_core) begin
        if (!rst) begin
            if (align_write) count_align_write++;
            if (cmd_update_start) count_update_start++;
            if (cmd_update_abort) count_update_abort++;
            if (cmd_swap_taps) count_swap_taps++;
        end
    end

    // AHB master
    typedef struct {
        int          id;
        bit          write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] data;
        int          gap;
    } transfer_t;

    typedef struct {
        int          outcome;
        logic [31:0] rdata;
        int          cycles;
        longint      end_ps;
    } result_t;

    transfer_t pending[$];
    result_t   results[int];
    int        next_id = 0;
    bit        master_hold = 1'b1;
    bit        cancel_after_error = 1'b0;

    bit          address_busy = 1'b0;
    transfer_t   address_transfer;
    int          gap_left = 0;
    bit          data_busy = 1'b0;
    transfer_t   data_transfer;
    int          data_cycles = 0;
    bit          error_first_seen = 1'b0;
    logic        hresetn_before = 1'b1;
    longint      accept_ps [int];
    int          accepted_id = -1;

    always @(posedge hclk) begin : master
        // response of the data phase in progress
        if (data_busy) begin
            data_cycles++;
            if (!hresetn) begin
                results[data_transfer.id] = '{DROPPED, '0, data_cycles, $time};
                data_busy = 1'b0;
                error_first_seen = 1'b0;
            end else if (hreadyout) begin
                if (hresp && !error_first_seen) begin
                    fail($sformatf("ERROR without its first cycle at 0x%03h", data_transfer.addr));
                end
                if (!hresp && error_first_seen) begin
                    fail($sformatf("ERROR first cycle not followed by a second at 0x%03h", data_transfer.addr));
                end
                results[data_transfer.id] = '{hresp ? ERROR : OKAY, hrdata, data_cycles, $time};
                data_busy = 1'b0;
                error_first_seen = 1'b0;
            end else if (hresp) begin
                if (error_first_seen) begin
                    fail("ERROR first cycle longer than one cycle");
                end
                error_first_seen = 1'b1;
                if (address_busy && cancel_after_error) begin
                    pending.push_front(address_transfer);
                    address_busy = 1'b0;
                end
            end else if (error_first_seen) begin
                fail("ERROR first cycle followed by a wait state");
            end
        end else if (hresetn && hresetn_before && !(hreadyout && !hresp)) begin
            fail("bridge not idle outside a data phase");
        end
        if (!hresetn && !hresetn_before && !(hreadyout && !hresp)) begin
            fail("hreadyout low or hresp high while hresetn is low");
        end
        hresetn_before = hresetn;

        // address phase taken at this edge
        if (address_busy && hreadyout && hresetn) begin
            data_transfer = address_transfer;
            data_busy = 1'b1;
            data_cycles = 0;
            accept_ps[data_transfer.id] = $time;
            accepted_id = data_transfer.id;
            address_busy = 1'b0;
            hwdata <= data_transfer.write ? data_transfer.data : $urandom;
        end

        // next address phase
        if (master_hold && address_busy) begin
            pending.push_front(address_transfer);
            address_busy = 1'b0;
        end
        if (!address_busy && !master_hold && pending.size() > 0) begin
            if (gap_left == 0) begin
                gap_left = pending[0].gap + 1;
            end
            gap_left--;
            if (gap_left == 0) begin
                address_transfer = pending.pop_front();
                address_busy = 1'b1;
            end
        end
        if (address_busy) begin
            hsel   <= 1'b1;
            htrans <= ($urandom_range(0, 3) == 0) ? 2'b11 : 2'b10;
            haddr  <= address_transfer.addr;
            hwrite <= address_transfer.write;
            hsize  <= address_transfer.size;
        end else begin
            // idle, busy or another slave's transfer, none of which is ours
            case ($urandom_range(0, 3))
                0: begin
                    hsel   <= 1'b0;
                    htrans <= 2'b10;
                end
                1: begin
                    hsel   <= 1'b1;
                    htrans <= 2'b01;
                end
                default: begin
                    hsel   <= $urandom_range(0, 1);
                    htrans <= 2'b00;
                end
            endcase
            haddr  <= $urandom;
            hwrite <= $urandom_range(0, 1);
            hsize  <= $urandom;
        end
    end

    function automatic int queue_transfer(input bit write_in, input logic [11:0] addr_in,
                                          input logic [31:0] data_in, input logic [2:0] size_in,
                                          input int gap_in);
        transfer_t transfer;
        transfer.id    = next_id;
        transfer.write = write_in;
        transfer.addr  = addr_in;
        transfer.size  = size_in;
        transfer.data  = data_in;
        transfer.gap   = gap_in;
        next_id++;
        pending.push_back(transfer);
        return transfer.id;
    endfunction

    task automatic wait_result(input int id, output result_t result);
        while (!results.exists(id)) begin
            @(posedge hclk);
        end
        result = results[id];
    endtask

    // access time figures, in hclk cycles of the data phase
    int  read_cycles_min = 1000;
    int  read_cycles_max = 0;
    int  write_cycles_min = 1000;
    int  write_cycles_max = 0;
    bit  measure = 1'b1;

    task automatic transfer(input bit write_in, input logic [11:0] addr_in, input logic [31:0] data_in,
                            input logic [2:0] size_in, output result_t result);
        int id;
        id = queue_transfer(write_in, addr_in, data_in, size_in, $urandom_range(0, 2));
        wait_result(id, result);
        if (measure && result.outcome == OKAY) begin
            if (write_in) begin
                write_cycles_min = result.cycles < write_cycles_min ? result.cycles : write_cycles_min;
                write_cycles_max = result.cycles > write_cycles_max ? result.cycles : write_cycles_max;
            end else begin
                read_cycles_min = result.cycles < read_cycles_min ? result.cycles : read_cycles_min;
                read_cycles_max = result.cycles > read_cycles_max ? result.cycles : read_cycles_max;
            end
        end
    endtask

    task automatic write_word(input logic [11:0] addr_in, input logic [31:0] data_in, input int outcome);
        result_t result;
        transfer(1'b1, addr_in, data_in, 3'b010, result);
        if (result.outcome != outcome) begin
            fail($sformatf("write 0x%03h: outcome %0d, expected %0d", addr_in, result.outcome, outcome));
        end
    endtask

    task automatic read_word(input logic [11:0] addr_in, input logic [31:0] expected, input int outcome);
        result_t result;
        transfer(1'b0, addr_in, '0, 3'b010, result);
        if (result.outcome != outcome) begin
            fail($sformatf("read 0x%03h: outcome %0d, expected %0d", addr_in, result.outcome, outcome));
        end else if (outcome == OKAY && result.rdata !== expected) begin
            fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr_in, result.rdata, expected));
        end
    endtask

    // register model
    logic [31:0] model_ctrl;
    logic [31:0] model_nco;
    logic [31:0] model_align;
    logic [31:0] model_solve;
    logic [4:0]  model_sticky;
    logic        model_done_seen;
    int          model_count [6];
    logic [7:0]  model_vis_seen;
    logic [3:0]  model_fill_least;
    logic [3:0]  model_fill_most;

    function automatic void model_reset();
        model_ctrl = 32'h0000_0001;
        model_nco = '0;
        model_align = 32'h0000_040F;
        model_solve = 32'h0000_010C;
        model_sticky = '0;
        model_done_seen = 1'b0;
        for (int index = 0; index < 6; index++) model_count[index] = 0;
        model_clear_ranges();
    endfunction

    function automatic void model_clear_ranges();
        model_vis_seen = '0;
        model_fill_least = 4'hF;
        model_fill_most = 4'h0;
    endfunction

    function automatic logic [31:0] count_word(input int low, input int high);
        return {model_count[high][15:0], model_count[low][15:0]};
    endfunction

    function automatic logic [31:0] sign_extend(input logic [23:0] value);
        return {{8{value[23]}}, value};
    endfunction

    function automatic bit mapped(input logic [11:0] addr_in);
        if (addr_in[1:0] != 2'b00) return 1'b0;
        if (addr_in <= UPDATES) return 1'b1;
        if ((addr_in[11:8] == 4'h1 || addr_in[11:8] == 4'h2) && addr_in[7:0] < 8'h60) return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [31:0] model_read(input logic [11:0] addr_in);
        int tap;
        tap = addr_in[7:3];
        case (addr_in)
            ID:          return 32'h494D_3243;
            CTRL:        return model_ctrl;
            CMD:         return '0;
            STATUS:      return {18'd0, model_done_seen, model_sticky, 5'd0, swap_pending, update_busy, running};
            NCO_FREQ:    return model_nco;
            ALIGN:       return model_align;
            SOLVE:       return model_solve;
            VISIBLE:     return {24'd0, model_vis_seen};
            FILL:        return {12'd0, model_fill_most, 4'd0, model_fill_least, 4'd0, fill_now};
            FIFO_EVENTS: return count_word(0, 1);
            TX_EVENTS:   return count_word(2, 3);
            UPDATES:     return count_word(4, 5);
            default: begin
                case ({addr_in[11:8], addr_in[2]})
                    5'h02:   return sign_extend(tap_active_re[tap]);
                    5'h03:   return sign_extend(tap_active_im[tap]);
                    5'h04:   return sign_extend(tap_shadow_re[tap]);
                    default: return sign_extend(tap_shadow_im[tap]);
                endcase
            end
        endcase
    endfunction

    function automatic void model_write(input logic [11:0] addr_in, input logic [31:0] data_in);
        case (addr_in)
            CTRL:     model_ctrl = data_in & 32'h0000_0003;
            NCO_FREQ: model_nco = data_in;
            ALIGN:    model_align = data_in & 32'h0000_071F;
            SOLVE:    model_solve = data_in & 32'hFFFF_FF1F;
            STATUS: begin
                model_sticky = model_sticky & ~data_in[12:8];
                if (data_in[13]) model_done_seen = 1'b0;
            end
            CMD: begin
                if (data_in[2]) begin
                    for (int index = 0; index < 6; index++) model_count[index] = 0;
                    model_clear_ranges();
                end
            end
            default: begin
            end
        endcase
    endfunction

    task automatic check_outputs();
        @(posedge clk_core);
        if (cancel_en !== model_ctrl[0] || auto_update !== model_ctrl[1] || nco_freq !== model_nco ||
            rx_align !== model_align[4:0] || start_fill !== model_align[10:8] ||
            load_shift !== model_solve[4:0] || pivot_min !== model_solve[31:8]) begin
            fail("configuration outputs differ from the registers");
        end
    endtask

    task automatic check_all_registers();
        for (int offset = 0; offset <= UPDATES; offset += 4) begin
            read_word(12'(offset), model_read(12'(offset)), OKAY);
        end
        for (int tap = 0; tap < TAPS; tap++) begin
            read_word(12'h100 + 12'(8 * tap), model_read(12'h100 + 12'(8 * tap)), OKAY);
            read_word(12'h104 + 12'(8 * tap), model_read(12'h104 + 12'(8 * tap)), OKAY);
            read_word(12'h200 + 12'(8 * tap), model_read(12'h200 + 12'(8 * tap)), OKAY);
            read_word(12'h204 + 12'(8 * tap), model_read(12'h204 + 12'(8 * tap)), OKAY);
        end
    endtask

    // core events
    function automatic void model_events(input logic [5:0] which, input int cycles);
        for (int index = 0; index < 6; index++) begin
            if (which[index]) begin
                model_count[index] = model_count[index] + cycles > 65535 ? 65535 : model_count[index] + cycles;
            end
        end
        if (which[0]) model_sticky[0] = 1'b1;
        if (which[1]) model_sticky[1] = 1'b1;
        if (which[2]) model_sticky[2] = 1'b1;
        if (which[5]) model_sticky[3] = 1'b1;
        if (which[3]) model_sticky[4] = 1'b1;
        if (which[4]) model_done_seen = 1'b1;
    endfunction

    task automatic pulse_events(input logic [5:0] which, input int cycles);
        @(posedge clk_core);
        events <= which;
        repeat (cycles) @(posedge clk_core);
        events <= '0;
        model_events(which, cycles);
    endtask

    task automatic show_visibility(input logic [3:0] offset);
        @(posedge clk_core);
        vis_valid  <= 1'b1;
        vis_offset <= offset;
        @(posedge clk_core);
        vis_valid  <= 1'b0;
        vis_offset <= $urandom;
        model_vis_seen |= offset > 4'd7 ? 8'h80 : 8'd1 << offset;
    endtask

    task automatic show_fill(input logic running_in, input logic [3:0] fill);
        @(posedge clk_core);
        running  <= running_in;
        fill_now <= fill;
        @(posedge clk_core);
        if (running_in) begin
            if (fill < model_fill_least) model_fill_least = fill;
            if (fill > model_fill_most) model_fill_most = fill;
        end
    endtask

    // resets
    task automatic bridge_reset(input int cycles);
        @(negedge hclk);
        hresetn = 1'b0;
        master_hold = 1'b1;
        repeat (cycles) @(negedge hclk);
        master_hold = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
    endtask

    // Polls with reads of ID until the bridge serves again. Returns the time
    // at which the first OKAY ended.
    task automatic wait_core_up(output longint up_ps);
        result_t result;
        int tries;
        tries = 0;
        do begin
            transfer(1'b0, ID, '0, 3'b010, result);
            if (result.outcome == ERROR && rst_core_n && tries > 200) begin
                fail("core out of reset but transfers still refused");
                break;
            end
            if (result.outcome == OKAY && result.rdata !== 32'h494D_3243) begin
                fail("wrong ID after core reset");
            end
            tries++;
        end while (result.outcome != OKAY);
        up_ps = result.end_ps;
    endtask

    task automatic core_reset(input int low_ps);
        longint up_ps;
        rst_core_n = 1'b0;
        #(low_ps);
        rst_core_n = 1'b1;
        wait_core_up(up_ps);
        model_reset();
    endtask

    // tests
    task automatic test_reset_values();
        check_all_registers();
        check_outputs();
    endtask

    task automatic test_first_cycle_write();
        longint rise_ps;
        result_t result;
        int id;
        logic [31:0] value;
        value = $urandom;
        measure = 1'b0;
        @(negedge hclk);
        hresetn = 1'b0;
        master_hold = 1'b1;
        repeat (3) @(negedge hclk);
        id = queue_transfer(1'b1, NCO_FREQ, value, 3'b010, 0);
        master_hold = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
        rise_ps = $time;
        wait_result(id, result);
        if (accept_ps[id] - rise_ps > hclk_ps) begin
            fail("write after hresetn not taken at the first edge");
        end
        if (result.outcome != OKAY) begin
            fail("write in the first cycle after hresetn not served");
        end
        model_write(NCO_FREQ, value);
        read_word(NCO_FREQ, value, OKAY);
        measure = 1'b1;
    endtask

    // address phase taken at the first edge that sees hresetn high
    task automatic test_first_edge_taken();
        longint rise_ps;
        int id;
        result_t result;
        @(negedge hclk);
        hresetn = 1'b0;
        master_hold = 1'b1;
        repeat (2) @(negedge hclk);
        id = queue_transfer(1'b0, NCO_FREQ, '0, 3'b010, 0);
        master_hold = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
        rise_ps = $time;
        wait_result(id, result);
        if (accept_ps[id] - rise_ps > hclk_ps) begin
            fail("first address phase after hresetn not taken at the first edge");
        end
        if (result.outcome != OKAY || result.rdata !== model_nco) begin
            fail("read in the first cycle after hresetn wrong");
        end
    endtask

    task automatic test_read_write();
        logic [31:0] value;
        logic [11:0] rw_list [4];
        logic [11:0] ro_list [8];
        rw_list = '{CTRL, NCO_FREQ, ALIGN, SOLVE};
        ro_list = '{ID, VISIBLE, FILL, FIFO_EVENTS, TX_EVENTS, UPDATES, 12'h100, 12'h15C};
        foreach (rw_list[index]) begin
            for (int round = 0; round < 4; round++) begin
                case (round)
                    0:       value = '1;
                    1:       value = '0;
                    default: value = $urandom;
                endcase
                write_word(rw_list[index], value, OKAY);
                model_write(rw_list[index], value);
                read_word(rw_list[index], model_read(rw_list[index]), OKAY);
                check_outputs();
            end
        end
        foreach (ro_list[index]) begin
            write_word(ro_list[index], $urandom, OKAY);
            read_word(ro_list[index], model_read(ro_list[index]), OKAY);
        end
        write_word(CTRL, 32'h0000_0001, OKAY);
        model_write(CTRL, 32'h0000_0001);
        write_word(ALIGN, 32'h0000_040F, OKAY);
        model_write(ALIGN, 32'h0000_040F);
    endtask

    task automatic test_commands();
        int start_before;
        int abort_before;
        int swap_before;
        int align_before;
        start_before = count_update_start;
        abort_before = count_update_abort;
        swap_before = count_swap_taps;
        align_before = count_align_write;
        write_word(CMD, 32'h0000_0001, OKAY);
        write_word(CMD, 32'h0000_0002, OKAY);
        write_word(CMD, 32'h0000_0008, OKAY);
        write_word(CMD, 32'h0000_0009, OKAY);
        write_word(CMD, 32'hFFFF_FFF0, OKAY);
        read_word(CMD, '0, OKAY);
        write_word(ALIGN, model_align, OKAY);
        write_word(ALIGN, model_align, OKAY);
        repeat (4) @(posedge clk_core);
        if (count_update_start - start_before != 2) fail("update_start pulses");
        if (count_update_abort - abort_before != 1) fail("update_abort pulses");
        if (count_swap_taps - swap_before != 2) fail("swap_taps pulses");
        if (count_align_write - align_before != 2) fail("align_write pulses on ALIGN writes");
    endtask

    task automatic test_status();
        logic [3:0] offsets [7];
        // live bits
        for (int pattern = 0; pattern < 8; pattern++) begin
            @(posedge clk_core);
            running      <= pattern[0];
            update_busy  <= pattern[1];
            swap_pending <= pattern[2];
            @(posedge clk_core);
            if (pattern[0]) begin
                if (fill_now < model_fill_least) model_fill_least = fill_now;
                if (fill_now > model_fill_most) model_fill_most = fill_now;
            end
            read_word(STATUS, model_read(STATUS), OKAY);
        end
        @(posedge clk_core);
        running      <= 1'b0;
        update_busy  <= 1'b0;
        swap_pending <= 1'b0;

        // each event alone, then clear one flag at a time
        for (int index = 0; index < 6; index++) begin
            pulse_events(6'(1 << index), index + 1);
            read_word(STATUS, model_read(STATUS), OKAY);
            read_word(FIFO_EVENTS, model_read(FIFO_EVENTS), OKAY);
            read_word(TX_EVENTS, model_read(TX_EVENTS), OKAY);
            read_word(UPDATES, model_read(UPDATES), OKAY);
        end
        for (int bit_index = 8; bit_index <= 12; bit_index++) begin
            write_word(STATUS, 32'(1) << bit_index, OKAY);
            model_write(STATUS, 32'(1) << bit_index);
            read_word(STATUS, model_read(STATUS), OKAY);
        end
        pulse_events(6'h3F, 1);
        write_word(STATUS, 32'h0000_0000, OKAY);
        read_word(STATUS, model_read(STATUS), OKAY);
        write_word(STATUS, 32'hFFFF_E0FF, OKAY);
        model_write(STATUS, 32'hFFFF_E0FF);
        read_word(STATUS, model_read(STATUS), OKAY);

        // An event in the very cycle of the clearing write wins. The event is
        // raised at the falling edge inside the cycle that executes the write.
        fork
            write_word(STATUS, 32'h0000_1F00, OKAY);
            begin
                while (!(u_regs.write_now && u_regs.op_addr == STATUS[11:2])) @(negedge clk_core);
                events = 6'h01;
                @(negedge clk_core);
                events = '0;
            end
        join
        model_sticky = 5'b00001;
        model_count[0]++;
        read_word(STATUS, model_read(STATUS), OKAY);
        write_word(STATUS, 32'h0000_1F00, OKAY);
        model_sticky = '0;

        // counters saturate
        pulse_events(6'h3F, 65540);
        model_count[0] = 65535;
        model_count[1] = 65535;
        model_count[2] = 65535;
        model_count[3] = 65535;
        model_count[4] = 65535;
        model_count[5] = 65535;
        read_word(FIFO_EVENTS, 32'hFFFF_FFFF, OKAY);
        read_word(TX_EVENTS, 32'hFFFF_FFFF, OKAY);
        read_word(UPDATES, 32'hFFFF_FFFF, OKAY);

        // visibility mask, and least and most fill
        offsets = '{4'd7, 4'd3, 4'd9, 4'd5, 4'd2, 4'd12, 4'd0};
        foreach (offsets[index]) begin
            show_visibility(offsets[index]);
            read_word(VISIBLE, model_read(VISIBLE), OKAY);
        end
        show_fill(1'b0, 4'd0);
        read_word(FILL, model_read(FILL), OKAY);
        show_fill(1'b1, 4'd4);
        show_fill(1'b1, 4'd6);
        show_fill(1'b1, 4'd3);
        read_word(FILL, model_read(FILL), OKAY);
        show_fill(1'b0, 4'd0);
        show_fill(1'b0, 4'd8);
        read_word(FILL, model_read(FILL), OKAY);

        // clear_stats clears counters and ranges, not the flags
        write_word(CMD, 32'h0000_0004, OKAY);
        model_write(CMD, 32'h0000_0004);
        check_all_registers();
        show_fill(1'b1, 4'd5);
        show_visibility(4'd6);
        read_word(FILL, model_read(FILL), OKAY);
        read_word(VISIBLE, model_read(VISIBLE), OKAY);

        // Events during clear_stats: the clearing cycle counts one. Inputs
        // change at the falling edge here to keep clear of the sampling edge.
        begin
            @(negedge clk_core);
            events = 6'h3F;
            fork
                write_word(CMD, 32'h0000_0004, OKAY);
                begin
                    while (!u_regs.clear_stats) @(negedge clk_core);
                    repeat (3) @(negedge clk_core);
                    events = '0;
                end
            join
            model_write(CMD, 32'h0000_0004);
            for (int index = 0; index < 6; index++) model_count[index] = 3;
            model_sticky = 5'b11111;
            read_word(FIFO_EVENTS, model_read(FIFO_EVENTS), OKAY);
            read_word(TX_EVENTS, model_read(TX_EVENTS), OKAY);
            read_word(UPDATES, model_read(UPDATES), OKAY);
        end

        // visibility and fill samples in the clearing cycle start the range
        begin
            @(negedge clk_core);
            vis_valid  = 1'b1;
            vis_offset = 4'd9;
            running    = 1'b1;
            fill_now   = 4'd2;
            fork
                write_word(CMD, 32'h0000_0004, OKAY);
                begin
                    while (!u_regs.clear_stats) @(negedge clk_core);
                    @(negedge clk_core);
                    vis_valid = 1'b0;
                    running   = 1'b0;
                end
            join
            model_write(CMD, 32'h0000_0004);
            for (int index = 0; index < 6; index++) model_count[index] = 0;
            model_vis_seen = 8'h80;
            model_fill_least = 4'd2;
            model_fill_most = 4'd2;
            read_word(VISIBLE, model_read(VISIBLE), OKAY);
            read_word(FILL, model_read(FILL), OKAY);
            @(posedge clk_core);
            fill_now <= '0;
            write_word(CMD, 32'h0000_0004, OKAY);
            model_write(CMD, 32'h0000_0004);
            write_word(STATUS, 32'h0000_1F00, OKAY);
            model_write(STATUS, 32'h0000_1F00);
        end
    endtask

    // Core cycles in which the register file executed a write of 1 to
    // STATUS[13] and in which update_done was high, as the flag's flip-flop
    // samples them at the clock edge.
    int core_cycle = 0;
    int clear_cycles [$];
    int done_cycles [$];

    always @(posedge clk_core) begin
        core_cycle++;
        if (u_regs.write_now && u_regs.op_addr == STATUS[11:2] && u_regs.op_wdata[13]) begin
            clear_cycles.push_back(core_cycle);
        end
        if (u_regs.update_done) begin
            done_cycles.push_back(core_cycle);
        end
    end

    task automatic set_done_seen(input bit value);
        if (value) begin
            pulse_events(6'h10, 1);
        end else begin
            write_word(STATUS, 32'h0000_2000, OKAY);
            model_write(STATUS, 32'h0000_2000);
        end
        read_word(STATUS, model_read(STATUS), OKAY);
    endtask

    // One write of 1 to STATUS[13] and one completion at offset cycles from
    // the cycle that executes the write, or no completion when meet is 0.
    // The completion is raised at the falling edge, either in the cycle that
    // takes the request (offset -1) or in the executing cycle and the ones
    // after it, so the edge that ends the intended cycle samples it.
    task automatic done_against_clear(input bit meet, input int offset, input bit start, input bit expected,
                                      input string name);
        result_t result;
        set_done_seen(start);
        repeat (2) @(posedge clk_core);
        clear_cycles.delete();
        done_cycles.delete();
        fork
            write_word(STATUS, 32'h0000_2000, OKAY);
            if (meet) begin
                if (offset < 0) begin
                    while (!(u_regs.take && u_regs.write && u_regs.addr == STATUS[11:2])) @(negedge clk_core);
                end else begin
                    while (!(u_regs.write_now && u_regs.op_addr == STATUS[11:2])) @(negedge clk_core);
                    repeat (offset) @(negedge clk_core);
                end
                events[4] = 1'b1;
                @(negedge clk_core);
                events[4] = 1'b0;
            end
        join
        model_write(STATUS, 32'h0000_2000);
        if (meet) model_count[4]++;
        model_done_seen = expected;

        if (clear_cycles.size() != 1) begin
            fail($sformatf("%s: %0d executed writes of 1 to STATUS[13], expected 1", name, clear_cycles.size()));
        end else if (meet && (done_cycles.size() != 1 || done_cycles[0] - clear_cycles[0] != offset)) begin
            fail($sformatf("%s: update_done in %0d cycles, first at %0d from the clearing write, meant one at %0d",
                           name, done_cycles.size(), done_cycles.size() > 0 ? done_cycles[0] - clear_cycles[0] : 0,
                           offset));
        end else if (!meet && done_cycles.size() != 0) begin
            fail($sformatf("%s: update_done in %0d cycles, expected none", name, done_cycles.size()));
        end

        transfer(1'b0, STATUS, '0, 3'b010, result);
        if (result.outcome != OKAY) begin
            fail($sformatf("%s: read of STATUS outcome %0d", name, result.outcome));
        end else if (result.rdata[13] !== expected) begin
            fail($sformatf("STATUS[13] reads %b after %s, expected %b", result.rdata[13], name, expected));
        end else if (result.rdata !== model_read(STATUS)) begin
            fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", name, result.rdata, model_read(STATUS)));
        end
        read_word(UPDATES, model_read(UPDATES), OKAY);
    endtask

    // STATUS[13] against a completion near its clearing write
    task automatic test_done_seen();
        done_against_clear(1'b0, 0, 1'b1, 1'b0, "a clearing write with no completion near it");
        done_against_clear(1'b1, 0, 1'b0, 1'b1, "a completion in the execution cycle of the clearing write");
        done_against_clear(1'b1, 0, 1'b1, 1'b1, "a completion in the execution cycle of the clearing write");
        done_against_clear(1'b1, 1, 1'b1, 1'b1,
                           "a completion one cycle after the execution cycle of the clearing write");
        done_against_clear(1'b1, -1, 1'b0, 1'b0,
                           "a completion one cycle before the execution cycle of the clearing write");
        check_all_registers();
    endtask

    task automatic check_updates(input logic [31:0] expected, input string when);
        result_t result;
        transfer(1'b0, UPDATES, '0, 3'b010, result);
        if (result.outcome != OKAY) begin
            fail($sformatf("read of UPDATES %s: outcome %0d", when, result.outcome));
        end else if (result.rdata !== expected) begin
            fail($sformatf("UPDATES reads 0x%08h %s, expected 0x%08h", result.rdata, when, expected));
        end
        if (model_read(UPDATES) !== expected) begin
            fail($sformatf("register model holds UPDATES 0x%08h %s", model_read(UPDATES), when));
        end
    endtask

    task automatic check_done_seen(input bit expected, input string when);
        result_t result;
        transfer(1'b0, STATUS, '0, 3'b010, result);
        if (result.outcome != OKAY) begin
            fail($sformatf("read of STATUS %s: outcome %0d", when, result.outcome));
        end else if (result.rdata[13] !== expected) begin
            fail($sformatf("STATUS[13] reads %b %s, expected %b", result.rdata[13], when, expected));
        end
    endtask

    task automatic clear_done_seen();
        write_word(STATUS, 32'h0000_2000, OKAY);
        model_write(STATUS, 32'h0000_2000);
    endtask

    // UPDATES[15:0] up to all ones and on past it. update_done is held high
    // for most of the way, one completion a cycle, and pulsed alone near the
    // top, where the flag is cleared before each completion.
    task automatic test_update_count();
        write_word(CMD, 32'h0000_0004, OKAY);
        model_write(CMD, 32'h0000_0004);
        clear_done_seen();
        check_updates(32'h0000_0000, "after clear_stats");

        pulse_events(6'h10, 65533);
        check_updates(32'h0000_FFFD, "after 65533 completions");
        clear_done_seen();
        pulse_events(6'h10, 1);
        check_updates(32'h0000_FFFE, "after 65534 completions");
        check_done_seen(1'b1, "after the completion that took UPDATES to 0xFFFE");
        clear_done_seen();
        pulse_events(6'h10, 1);
        check_updates(32'h0000_FFFF, "after 65535 completions");
        check_done_seen(1'b1, "after the completion that took UPDATES to 0xFFFF");

        // saturated: the count holds and every completion still sets the flag
        for (int index = 0; index < 3; index++) begin
            clear_done_seen();
            check_done_seen(1'b0, "after its clearing write with UPDATES at all ones");
            pulse_events(6'h10, 1);
            check_updates(32'h0000_FFFF, "after a completion with UPDATES at all ones");
            check_done_seen(1'b1, "after a completion with UPDATES at all ones");
        end
        pulse_events(6'h10, 1000);
        check_updates(32'h0000_FFFF, "after 1000 more completions");
        repeat (200) @(posedge clk_core);
        check_updates(32'h0000_FFFF, "200 cycles after the last completion");

        // clear_stats clears the count and leaves the flag, and counting resumes
        write_word(CMD, 32'h0000_0004, OKAY);
        model_write(CMD, 32'h0000_0004);
        check_updates(32'h0000_0000, "after clear_stats with UPDATES at all ones");
        check_done_seen(1'b1, "after clear_stats");
        pulse_events(6'h10, 1);
        check_updates(32'h0000_0001, "after the first completion past clear_stats");
        clear_done_seen();
        check_all_registers();
    endtask

    task automatic test_taps();
        logic [31:0] value;
        int writes_before;
        // active taps from the tap bank
        @(posedge clk_core);
        for (int tap = 0; tap < TAPS; tap++) begin
            tap_active_re[tap] <= $urandom;
            tap_active_im[tap] <= $urandom;
        end
        @(posedge clk_core);
        tap_active_re[3] <= 24'h800000;
        tap_active_im[3] <= 24'h7FFFFF;
        @(posedge clk_core);
        check_all_registers();

        // shadow writes keep the other half
        for (int tap = 0; tap < TAPS; tap++) begin
            value = $urandom;
            write_word(12'h200 + 12'(8 * tap), value, OKAY);
            repeat (2) @(posedge clk_core);
            if (tap_shadow_re[tap] !== value[23:0]) fail("shadow real part not written");
            value = $urandom;
            write_word(12'h204 + 12'(8 * tap), value, OKAY);
            repeat (2) @(posedge clk_core);
            if (tap_shadow_im[tap] !== value[23:0]) fail("shadow imaginary part not written");
        end
        check_all_registers();

        // active taps are read only
        write_word(12'h108, 32'h0012_3456, OKAY);
        read_word(12'h108, model_read(12'h108), OKAY);

        // refused while the solver or a swap owns the shadow bank
        for (int owner = 1; owner < 4; owner++) begin
            @(posedge clk_core);
            update_busy  <= owner[0];
            swap_pending <= owner[1];
            @(posedge clk_core);
            writes_before = shadow_writes;
            write_word(12'h210, $urandom, ERROR);
            write_word(12'h214, $urandom, ERROR);
            read_word(12'h210, model_read(12'h210), OKAY);
            read_word(12'h214, model_read(12'h214), OKAY);
            read_word(12'h104, model_read(12'h104), OKAY);
            if (shadow_writes != writes_before) fail("refused shadow write reached the tap bank");
        end
        @(posedge clk_core);
        update_busy  <= 1'b0;
        swap_pending <= 1'b0;
        @(posedge clk_core);
        write_word(12'h210, 32'h00AB_CDEF, OKAY);
        read_word(12'h210, 32'hFFAB_CDEF, OKAY);
    endtask

    task automatic test_errors();
        logic [11:0] unmapped_list [12];
        logic [31:0] previous;
        unmapped_list = '{12'h030, 12'h034, 12'h0FC, 12'h060, 12'h160, 12'h164, 12'h1F8,
                          12'h260, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
        // size other than word
        previous = model_nco;
        for (int size = 0; size < 8; size++) begin
            result_t result;
            if (size == 2) continue;
            transfer(1'b1, NCO_FREQ, ~previous, 3'(size), result);
            if (result.outcome != ERROR) fail($sformatf("write of size %0d not refused", size));
            transfer(1'b0, NCO_FREQ, '0, 3'(size), result);
            if (result.outcome != ERROR) fail($sformatf("read of size %0d not refused", size));
        end
        read_word(NCO_FREQ, previous, OKAY);

        // unaligned
        for (int offset = 1; offset < 4; offset++) begin
            write_word(NCO_FREQ + 12'(offset), ~previous, ERROR);
            read_word(NCO_FREQ + 12'(offset), '0, ERROR);
            write_word(12'h200 + 12'(offset), 32'h0055_5555, ERROR);
        end
        read_word(NCO_FREQ, previous, OKAY);
        read_word(12'h200, model_read(12'h200), OKAY);

        // unmapped, including every tap index past the last tap
        foreach (unmapped_list[index]) begin
            write_word(unmapped_list[index], $urandom, ERROR);
            read_word(unmapped_list[index], '0, ERROR);
        end
        for (int tap = TAPS; tap < 32; tap++) begin
            read_word(12'h100 + 12'(8 * tap), '0, ERROR);
            read_word(12'h204 + 12'(8 * tap), '0, ERROR);
            write_word(12'h200 + 12'(8 * tap), $urandom, ERROR);
        end
        check_all_registers();
    endtask

    // A run of transfers with no idle cycle between them. Each result is
    // checked against the model in issue order.
    task automatic test_back_to_back(input int count);
        int          ids [$];
        logic [31:0] expected [$];
        int          outcomes [$];
        bit          is_read [$];
        logic [11:0] choices [8];
        result_t     result;
        choices = '{CTRL, NCO_FREQ, ALIGN, SOLVE, STATUS, ID, 12'h104, 12'h034};
        for (int index = 0; index < count; index++) begin
            logic [11:0] target;
            logic [31:0] value;
            bit          write_in;
            bit          bad_size;
            target = choices[$urandom_range(0, 7)];
            write_in = $urandom_range(0, 1);
            bad_size = $urandom_range(0, 9) == 0;
            value = $urandom;
            ids.push_back(queue_transfer(write_in, target, value, bad_size ? 3'b001 : 3'b010, 0));
            is_read.push_back(!write_in);
            if (bad_size || !mapped(target)) begin
                outcomes.push_back(ERROR);
                expected.push_back('0);
            end else begin
                outcomes.push_back(OKAY);
                expected.push_back(write_in ? '0 : model_read(target));
                if (write_in) model_write(target, value);
            end
        end
        foreach (ids[index]) begin
            wait_result(ids[index], result);
            if (result.outcome != outcomes[index]) begin
                fail($sformatf("back-to-back transfer %0d: outcome %0d", index, result.outcome));
            end else if (is_read[index] && result.outcome == OKAY && result.rdata !== expected[index]) begin
                fail($sformatf("back-to-back read %0d: 0x%08h, expected 0x%08h", index, result.rdata,
                               expected[index]));
            end
        end
        check_all_registers();
    endtask

    // Core reset asserted in each cycle of a transfer, at a random point of
    // the cycle. The transfer must end within the bound of 3 clk_core and 6
    // hclk cycles. It may end OKAY only if the core answered before its reset
    // took effect, which puts the end within 3 clk_core and 4 hclk cycles.
    longint error_bound_ps = 0;
    int     late_okay = 0;
    int     reset_errors = 0;

    task automatic test_core_reset_in_transfer(input bit write_in, input int cycles);
        for (int offset = 0; offset <= cycles; offset++) begin
            int          id;
            result_t     result;
            longint      fall_ps;
            longint      taken_ps;
            logic [31:0] previous;
            logic [31:0] value;
            previous = $urandom;
            write_word(NCO_FREQ, previous, OKAY);
            model_write(NCO_FREQ, previous);
            value = ~previous;
            measure = 1'b0;
            id = queue_transfer(write_in, NCO_FREQ, value, 3'b010, 0);
            wait (accepted_id >= id);
            taken_ps = accept_ps[id];
            repeat (offset) @(posedge hclk);
            #($urandom_range(0, hclk_ps - 1));
            rst_core_n = 1'b0;
            fall_ps = $time;
            fork
                begin
                    #($urandom_range(1, 12 * core_ps));
                    rst_core_n = 1'b1;
                end
                wait_result(id, result);
            join
            if (result.end_ps > fall_ps) begin
                if (result.outcome == ERROR) begin
                    reset_errors++;
                    if (result.end_ps - fall_ps > error_bound_ps) error_bound_ps = result.end_ps - fall_ps;
                    if (result.end_ps - fall_ps > longint'(3 * (core_ps + drift_ps) + 6 * hclk_ps)) begin
                        fail($sformatf("ERROR ended %0d ps after the core reset", result.end_ps - fall_ps));
                    end
                end else if (result.end_ps - fall_ps > longint'(3 * (core_ps + drift_ps) + 4 * hclk_ps)) begin
                    fail($sformatf("transfer ended OKAY %0d ps after the core reset", result.end_ps - fall_ps));
                end else begin
                    late_okay++;
                    if (!write_in && result.rdata !== previous) fail("read that beat the core reset is wrong");
                end
            end
            wait_core_up(taken_ps);
            model_reset();
            measure = 1'b1;
            read_word(NCO_FREQ, 32'h0, OKAY);
            read_word(CTRL, 32'h1, OKAY);
            read_word(ALIGN, 32'h40F, OKAY);
        end
    endtask

    // transfers while the core is held in reset
    task automatic test_core_held_in_reset();
        longint rise_ps;
        longint up_ps;
        write_word(NCO_FREQ, 32'h1234_5678, OKAY);
        rst_core_n = 1'b0;
        repeat (8) @(posedge hclk);
        for (int index = 0; index < 6; index++) begin
            write_word(NCO_FREQ, $urandom, ERROR);
            read_word(ID, '0, ERROR);
        end
        write_word(12'h200, $urandom, ERROR);
        rst_core_n = 1'b1;
        rise_ps = $time;
        measure = 1'b0;
        wait_core_up(up_ps);
        measure = 1'b1;
        model_reset();
        $display("host core_release_to_okay_ps %0d", up_ps - rise_ps);
        check_all_registers();
    endtask

    // hresetn in the middle of a command write: the bridge drops to idle at
    // once, the request already sent to the core executes exactly once, and
    // the first transfer after the release is served in order behind it.
    task automatic test_bridge_reset_in_transfer();
        int starts;
        starts = 0;
        for (int offset = 0; offset < 10; offset++) begin
            int          id;
            int          starts_before;
            int          aborts_before;
            result_t     result;
            logic [31:0] value;
            value = $urandom;
            measure = 1'b0;
            repeat ((offset / 2) % 2) read_word(ID, 32'h494D_3243, OKAY);
            starts_before = count_update_start;
            id = queue_transfer(1'b1, CMD, 32'h0000_0001, 3'b010, 0);
            wait (accepted_id >= id);
            repeat (offset) @(posedge hclk);
            @(negedge hclk);
            hresetn = 1'b0;
            master_hold = 1'b1;
            repeat ($urandom_range(1, 3)) @(negedge hclk);
            if (offset % 2 == 0) begin
                id = queue_transfer(1'b1, NCO_FREQ, value, 3'b010, 0);
            end else begin
                id = queue_transfer(1'b0, ID, '0, 3'b010, 0);
            end
            master_hold = 1'b0;
            @(negedge hclk);
            hresetn = 1'b1;
            wait_result(id, result);
            if (result.outcome != OKAY) fail("transfer after hresetn in mid-transfer not served");
            if (offset % 2 == 0) begin
                model_write(NCO_FREQ, value);
            end else if (result.rdata !== 32'h494D_3243) begin
                fail("read after hresetn in mid-transfer wrong");
            end
            read_word(NCO_FREQ, model_nco, OKAY);
            if (count_update_start - starts_before > 1) fail("interrupted command executed twice");

            // a reset of the idle bridge repeats nothing
            aborts_before = count_update_abort;
            write_word(CMD, 32'h0000_0002, OKAY);
            bridge_reset(2);
            repeat (40) @(posedge hclk);
            read_word(NCO_FREQ, model_nco, OKAY);
            repeat (4) @(posedge clk_core);
            if (count_update_abort - aborts_before != 1) fail("command repeated by a reset of the idle bridge");
            starts += count_update_start - starts_before;
            measure = 1'b1;
        end
        if (starts == 0) fail("no interrupted command reached the core");
    endtask

    // Writes of NCO_FREQ that the register file executed, in order
    logic [31:0] nco_executed [$];

    always @(posedge clk_core) begin
        if (u_regs.write_now && u_regs.op_addr == NCO_FREQ[11:2]) begin
            nco_executed.push_back(u_regs.op_wdata);
        end
    end

    // Where a write stands when hresetn falls. req_before is the bridge's req
    // in the first cycle of the write's data phase.
    localparam int UNSENT = 0;
    localparam int BEHIND = 1;
    localparam int TO_CORE = 2;
    localparam int BACK = 3;
    localparam int SEEN = 4;
    localparam string PHASE_NAME [5] = '{"not sent", "waiting behind an earlier request",
                                         "sent, not yet answered by the register file",
                                         "answered, ack in the crossing back", "answer seen by the bridge"};
    int phase_count [2][5];

    function automatic int write_phase(input logic req_before);
        if (u_bridge.req == req_before) begin
            return u_bridge.ack_sync == u_bridge.req ? UNSENT : BEHIND;
        end else if (u_regs.ack != u_bridge.req) begin
            return TO_CORE;
        end else if (u_bridge.ack_sync != u_bridge.req) begin
            return BACK;
        end
        return SEEN;
    endfunction

    // Drops hresetn at the present negative edge for one to three cycles and
    // queues a read of NCO_FREQ for the first edge after the release.
    task automatic reset_bridge_then_read(output int read_id);
        hresetn = 1'b0;
        master_hold = 1'b1;
        repeat ($urandom_range(1, 3)) @(negedge hclk);
        read_id = queue_transfer(1'b0, NCO_FREQ, '0, 3'b010, 0);
        master_hold = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
    endtask

    // The executed writes of NCO_FREQ against those expected, and the read
    // after the release against the last of them
    task automatic check_interrupted(input int read_id, input logic [31:0] expected [$],
                                     input logic [31:0] previous, input string name);
        result_t result;
        wait_result(read_id, result);
        if (nco_executed != expected) begin
            fail($sformatf("%s: %0d writes executed, expected %0d", name, nco_executed.size(), expected.size()));
        end
        if (result.outcome != OKAY) begin
            fail($sformatf("%s: read after the release outcome %0d", name, result.outcome));
        end else if (result.rdata !== (expected.size() > 0 ? expected[$] : previous)) begin
            fail($sformatf("%s: read after the release 0x%08h, expected 0x%08h", name, result.rdata,
                           expected.size() > 0 ? expected[$] : previous));
        end
        if (expected.size() > 0) model_write(NCO_FREQ, expected[$]);
        repeat (8) @(posedge hclk);
        read_word(NCO_FREQ, model_nco, OKAY);
        if (nco_executed != expected) fail($sformatf("%s: a write executed after the read", name));
    endtask

    // hresetn falling in each cycle of a write's data phase. The bridge sends
    // the write at the edge that ends the first cycle, so hresetn low at that
    // edge drops it and low at any later one leaves it to execute once, ahead
    // of the read taken after the release.
    task automatic test_bridge_reset_in_write();
        int last_offset;
        last_offset = -1;
        for (int offset = 0; offset < 64; offset++) begin
            int          id;
            int          read_id;
            int          phase;
            logic        req_before;
            logic [31:0] previous;
            logic [31:0] value;
            logic [31:0] expected [$];
            result_t     result;
            string       name;
            measure = 1'b0;
            read_word(ID, 32'h494D_3243, OKAY);
            previous = model_nco;
            value = $urandom;
            if (value == previous) value = ~previous;
            nco_executed.delete();
            id = queue_transfer(1'b1, NCO_FREQ, value, 3'b010, 0);
            wait (accepted_id >= id);
            @(negedge hclk);
            req_before = u_bridge.req;
            repeat (offset) @(negedge hclk);
            if (results.exists(id)) begin
                model_write(NCO_FREQ, value);
                last_offset = offset;
                break;
            end
            phase = write_phase(req_before);
            phase_count[0][phase]++;
            name = $sformatf("hresetn low from the end of data phase cycle %0d of a write (%s)", offset + 1,
                             PHASE_NAME[phase]);
            if ((phase == UNSENT) != (offset == 0)) begin
                fail($sformatf("%s: the bridge did not send the write at the end of the first cycle", name));
            end
            reset_bridge_then_read(read_id);
            wait_result(id, result);
            if (result.outcome != DROPPED) begin
                fail($sformatf("%s: the write ended with outcome %0d", name, result.outcome));
            end
            if (offset > 0) expected.push_back(value);
            check_interrupted(read_id, expected, previous, name);
        end
        if (last_offset < 2) fail($sformatf("a write's data phase ended after %0d cycles", last_offset));
        if (phase_count[0][UNSENT] == 0) fail("hresetn met no write before it was sent");
        if (phase_count[0][TO_CORE] + phase_count[0][BACK] + phase_count[0][SEEN] == 0) begin
            fail("hresetn met no write after it was sent");
        end
        measure = 1'b1;
    endtask

    // A write taken right after hresetn rises, behind a write that the reset
    // interrupted after it was sent. The second is sent only once the first
    // is answered, so hresetn falling again drops it unless it was sent, and
    // the two never execute out of order.
    task automatic test_bridge_reset_behind_write();
        int last_offset;
        last_offset = -1;
        for (int offset = 0; offset < 64; offset++) begin
            int          first_id;
            int          second_id;
            int          read_id;
            int          phase;
            logic        req_first;
            logic        req_before;
            logic [31:0] previous;
            logic [31:0] first;
            logic [31:0] second;
            logic [31:0] expected [$];
            string       name;
            measure = 1'b0;
            read_word(ID, 32'h494D_3243, OKAY);
            previous = model_nco;
            first = previous ^ 32'h0000_FFFF;
            second = previous ^ 32'hFFFF_0000;
            nco_executed.delete();
            first_id = queue_transfer(1'b1, NCO_FREQ, first, 3'b010, 0);
            wait (accepted_id >= first_id);
            @(negedge hclk);
            req_first = u_bridge.req;
            @(negedge hclk);
            if (u_bridge.req == req_first) fail("first write not sent at the end of its first data phase cycle");
            hresetn = 1'b0;
            second_id = queue_transfer(1'b1, NCO_FREQ, second, 3'b010, 0);
            @(negedge hclk);
            hresetn = 1'b1;
            wait (accepted_id >= second_id);
            @(negedge hclk);
            req_before = u_bridge.req;
            repeat (offset) @(negedge hclk);
            expected.push_back(first);
            if (results.exists(second_id)) begin
                expected.push_back(second);
                model_write(NCO_FREQ, second);
                if (nco_executed != expected) fail("two writes after hresetn not executed in order");
                last_offset = offset;
                break;
            end
            phase = write_phase(req_before);
            phase_count[1][phase]++;
            name = $sformatf("hresetn low from the end of data phase cycle %0d of a write behind another (%s)",
                             offset + 1, PHASE_NAME[phase]);
            if (phase >= TO_CORE) expected.push_back(second);
            reset_bridge_then_read(read_id);
            check_interrupted(read_id, expected, previous, name);
        end
        if (last_offset < 2) fail($sformatf("the second write's data phase ended after %0d cycles", last_offset));

        // With hclk as fast as clk_core or faster, an answer takes more than the
        // three hclk cycles from the first write's request to the second's.
        if (hclk_ps <= core_ps && phase_count[1][BEHIND] == 0) fail("no write waited behind an interrupted one");
        measure = 1'b1;
    endtask

    // watchdog
    initial begin
        #(64'd50_000_000_000);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        #2;
        model_reset();
        for (int tap = 0; tap < TAPS; tap++) begin
            tap_active_re[tap] = '0;
            tap_active_im[tap] = '0;
            tap_shadow_re[tap] = '0;
            tap_shadow_im[tap] = '0;
        end
        repeat (6) @(posedge clk_core);
        repeat (6) @(posedge hclk);
        rst_core_n = 1'b1;
        repeat (40) @(posedge clk_core);
        repeat (40) @(posedge hclk);

        $display("host test first_cycle");
        test_first_edge_taken();
        test_first_cycle_write();
        model_reset();
        core_reset(core_ps * 3);

        $display("host test reset_values");
        test_reset_values();
        $display("host test read_write");
        test_read_write();
        $display("host test commands");
        test_commands();
        $display("host test status");
        test_status();
        $display("host test done_seen");
        test_done_seen();
        $display("host test update_count");
        test_update_count();
        $display("host test taps");
        test_taps();
        $display("host test errors");
        cancel_after_error = 1'b0;
        test_errors();
        cancel_after_error = 1'b1;
        test_errors();
        $display("host test back_to_back");
        cancel_after_error = 1'b0;
        test_back_to_back(60);
        cancel_after_error = 1'b1;
        test_back_to_back(60);
        $display("host test core_reset");
        test_core_held_in_reset();
        test_core_reset_in_transfer(1'b1, write_cycles_max + 2);
        test_core_reset_in_transfer(1'b0, read_cycles_max + 2);
        if (reset_errors == 0) fail("no transfer ended with ERROR at a core reset");
        $display("host test bridge_reset");
        test_bridge_reset_in_transfer();
        $display("host test bridge_reset_in_write");
        test_bridge_reset_in_write();
        test_bridge_reset_behind_write();

        $display("host hclk_ps %0d core_ps %0d drift_ps %0d seed %0d", hclk_ps, core_ps, drift_ps, seed);
        $display("host read_cycles %0d to %0d", read_cycles_min, read_cycles_max);
        $display("host write_cycles %0d to %0d", write_cycles_min, write_cycles_max);
        $display("host error_after_core_reset_ps %0d (%0d hclk cycles), %0d ERROR, %0d OKAY", error_bound_ps,
                 (error_bound_ps + hclk_ps - 1) / hclk_ps, reset_errors, late_okay);
        for (int kind = 0; kind < 2; kind++) begin
            for (int phase = 0; phase < 5; phase++) begin
                $display("host hresetn_in_write %s%s: %0d", kind != 0 ? "behind another, " : "", PHASE_NAME[phase],
                         phase_count[kind][phase]);
            end
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

endmodule
