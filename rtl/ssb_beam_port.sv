// Beam SRAM port

module ssb_beam_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        acc_read,
    input  logic        acc_write,
    input  logic [8:0]  acc_addr,
    input  logic [31:0] acc_wdata,
    input  logic        cor_read,
    input  logic [8:0]  cor_addr,
    output logic [31:0] rdata
);

    logic        request_enable;
    logic        request_write;
    logic [8:0]  request_addr;
    logic [31:0] request_wdata;
    logic [31:0] sram_rdata;
    logic        acc_request;
    logic        request_load;
    logic        address_clock;
    logic        access_done;
    logic        read_clock;

    assign acc_request = acc_read | acc_write;
    assign request_load = acc_request | cor_read;

    // Register the request, accumulator first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_enable <= 1'b0;
            request_write <= 1'b0;
        end else begin
            request_enable <= request_load;
            request_write <= acc_write;
        end
    end

    // Load the address on each request
    ssb_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
        if (acc_request) begin
            request_addr <= acc_addr;
        end else begin
            request_addr <= cor_addr;
        end
    end

    // Follow the write data without an enable, since it changes only when the accumulator writes
    always_ff @(posedge clk) begin
        request_wdata <= acc_wdata;
    end

    ssb_sram_512x32 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (request_enable),
        .write   (request_write),
        .addr    (request_addr),
        .wdata   (request_wdata),
        .rdata   (sram_rdata)
    );

    // Capture read data straight from the macro pins. The macro holds its
    // output between accesses, so the capture is clocked only in the cycle
    // after an access. The flag has no reset, so that the word of an access
    // cut short by a core reset is still captured.
    always_ff @(posedge clk) begin
        access_done <= request_enable;
    end

    ssb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_done),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        rdata <= sram_rdata;
    end

endmodule
