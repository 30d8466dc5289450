// AHB-Lite slave in hclk. Each transfer is passed to the register file in
// clk_core by a toggle handshake: req changes once per request with write,
// addr and wdata held stable, and the core answers by making ack equal to req
// with rdata and error held stable. hreadyout stays low until the answer is
// back. The core's reset flag comes in through a synchronizer and is echoed
// back on down_seen, and the core holds the flag until the echo arrives, so
// even a short core reset is seen here.
module ahb_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        req,
    output logic        write,
    output logic [11:2] addr,
    output logic [31:0] wdata,
    input  logic [31:0] rdata,
    input  logic        error,
    input  logic        ack,
    input  logic        core_down,
    output logic        down_seen
);

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        ISSUE,
        WAIT,
        ERROR1,
        ERROR2
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        ack_sync;
    logic        core_down_sync;
    logic        core_ready;
    logic        answered;
    logic        taken;
    logic        refused;
    logic        issue;
    logic        transfer_write;
    logic [11:2] transfer_addr;
    logic [31:0] transfer_wdata;

    // Crossings from clk_core. The synchronizers are never cleared, so that
    // hresetn cannot make an outstanding request look answered.
    sync_cell u_ack_sync (
        .clk  (hclk),
        .clear(1'b0),
        .d    (ack),
        .q    (ack_sync)
    );

    sync_cell u_down_sync (
        .clk  (hclk),
        .clear(1'b0),
        .d    (core_down),
        .q    (core_down_sync)
    );

    // The echo changes in the same cycle as req is cleared, so the core
    // cannot see the echo a whole hclk cycle ahead of the cleared req.
    always_ff @(posedge hclk) begin
        down_seen <= core_down_sync;
    end

    assign core_ready = !core_down_sync;
    assign answered   = ack_sync == req;

    // address phase
    assign taken   = hsel && hready && htrans[1];
    assign refused = hsize != 3'b010 || haddr[1:0] != 2'b00 || !core_ready;

    always_comb begin
        state_next = state;
        issue      = 1'b0;
        case (state)
            IDLE, ERROR2: begin
                state_next = IDLE;
                if (taken) begin
                    if (refused) begin
                        state_next = ERROR1;
                    end else if (hwrite) begin
                        state_next = DATA;
                    end else if (answered) begin
                        state_next = WAIT;
                        issue      = 1'b1;
                    end else begin
                        state_next = ISSUE;
                    end
                end
            end
            DATA, ISSUE: begin
                if (!core_ready) begin
                    state_next = ERROR1;
                end else if (answered) begin
                    state_next = WAIT;
                    issue      = 1'b1;
                end else begin
                    state_next = ISSUE;
                end
            end
            WAIT: begin
                if (core_down_sync) begin
                    state_next = ERROR1;
                end else if (answered) begin
                    state_next = error ? ERROR1 : IDLE;
                end
            end
            ERROR1: begin
                state_next = ERROR2;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // state and response
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else begin
            state     <= state_next;
            hreadyout <= state_next == IDLE || state_next == ERROR2;
            hresp     <= state_next == ERROR1 || state_next == ERROR2;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hrdata <= '0;
        end else if (state == WAIT && !core_down_sync && answered && !error && !write) begin
            hrdata <= rdata;
        end
    end

    // accepted transfer
    always_ff @(posedge hclk) begin
        if (hresetn && (state == IDLE || state == ERROR2) && taken && !refused) begin
            transfer_write <= hwrite;
            transfer_addr  <= haddr[11:2];
        end
    end

    always_ff @(posedge hclk) begin
        if (hresetn && state == DATA) begin
            transfer_wdata <= hwdata;
        end
    end

    // Held request. hresetn leaves req and the request fields alone, because
    // a request may still be on its way to the core and its fields must stay
    // stable until ack answers it. A new transfer waits in ISSUE for that.
    always_ff @(posedge hclk) begin
        if (core_down_sync) begin
            req <= 1'b0;
        end else if (issue && hresetn) begin
            req <= !req;
        end
    end

    always_ff @(posedge hclk) begin
        if (issue && hresetn) begin
            case (state)
                DATA: begin
                    write <= 1'b1;
                    addr  <= transfer_addr;
                    wdata <= hwdata;
                end
                ISSUE: begin
                    write <= transfer_write;
                    addr  <= transfer_addr;
                    wdata <= transfer_wdata;
                end
                default: begin
                    write <= 1'b0;
                    addr  <= haddr[11:2];
                end
            endcase
        end
    end

endmodule
