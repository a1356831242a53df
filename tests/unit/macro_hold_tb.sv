module macro_hold_tb;

    localparam int ROUNDS = 12;
    localparam int IDLE = 40;
    localparam int REPORTED = 10;

    logic         clk = 1'b0;
    logic         scan_en = 1'b0;

    logic         rf_ren = 1'b0;
    logic [5:0]   rf_raddr = '0;
    logic [63:0]  rf_rdata;
    logic         rf_wen = 1'b0;
    logic [5:0]   rf_waddr = '0;
    logic [63:0]  rf_wdata = '0;

    logic         ram_ce = 1'b0;
    logic         ram_we = 1'b0;
    logic [7:0]   ram_addr = '0;
    logic [127:0] ram_wdata = '0;
    logic [127:0] ram_rdata;

    logic [63:0]  rf_words [64];
    logic [127:0] ram_words [256];
    int           holds = 0;
    int           reads = 0;
    int           rf_writes = 0;
    int           ram_writes = 0;
    int           errors = 0;

    mbf_rf64x64 u_rf (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (rf_ren),
        .raddr   (rf_raddr),
        .rdata   (rf_rdata),
        .wen     (rf_wen),
        .waddr   (rf_waddr),
        .wdata   (rf_wdata)
    );

    mbf_ram256x128 u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    always #5 clk = ~clk;

    task automatic error(string message);
        errors++;
        if (errors <= REPORTED) begin
            $error("scan_en %b: %s", scan_en, message);
        end
    endtask

    // inputs change at the falling edge, outputs are read at the next one
    task automatic rf_cycle(bit read, int raddr, bit write, int waddr, logic [63:0] data);
        rf_ren = read;
        rf_raddr = 6'(raddr);
        rf_wen = write;
        rf_waddr = 6'(waddr);
        rf_wdata = data;
        @(negedge clk);
        if (write) begin
            rf_words[waddr] = data;
            rf_writes++;
        end
    endtask

    task automatic ram_cycle(bit enable, bit write, int address, logic [127:0] data);
        ram_ce = enable;
        ram_we = write;
        ram_addr = 8'(address);
        ram_wdata = data;
        @(negedge clk);
        if (enable && write) begin
            ram_words[address] = data;
            ram_writes++;
        end
    endtask

    task automatic rf_read(int address, string what);
        logic [63:0] stored = rf_words[address];

        rf_cycle(1, address, 0, 0, '0);
        reads++;
        if (rf_rdata !== stored) begin
            error($sformatf("register file %s read of word %0d gives %h, stored %h", what, address, rf_rdata, stored));
        end
    endtask

    task automatic ram_read(int address, string what);
        logic [127:0] stored = ram_words[address];

        ram_cycle(1, 0, address, '0);
        reads++;
        if (ram_rdata !== stored) begin
            error($sformatf("focus RAM %s read of word %0d gives %h, stored %h", what, address, ram_rdata, stored));
        end
    endtask

    // Read one word, then leave the read port idle while other words and the
    // word itself are written and the read address moves. rdata must hold.
    task automatic rf_hold(int address);
        logic [63:0] held;
        bit          own;
        int          other;

        rf_read(address, "first");
        held = rf_rdata;
        for (int i = 0; i < IDLE; i++) begin
            own = (i % 8 == 3) || (i == IDLE - 1);
            other = own ? address : $urandom_range(63);
            rf_cycle(0, $urandom_range(63), own || ($urandom_range(3) != 0), other, {$urandom(), $urandom()});
            holds++;
            if (rf_rdata !== held) begin
                error($sformatf("register file rdata %h in idle cycle %0d after the read of word %0d (%h)",
                                rf_rdata, i + 1, address, held));
            end
        end
        rf_read(address, "second");
        rf_read((address + 1) % 64, "neighbour");
    endtask

    // A write needs ce, so rdata of the focus RAM holds across the cycles
    // without ce, in which we, the address and the data still move.
    task automatic ram_hold(int address);
        logic [127:0] held;
        logic [127:0] old;
        int           other;

        ram_read(address, "first");
        held = ram_rdata;
        for (int i = 0; i < IDLE; i++) begin
            if (i % 10 == 9) begin
                other = (i % 20 == 19) ? address : $urandom_range(255);
                old = ram_words[other];
                ram_cycle(1, 1, other, {$urandom(), $urandom(), $urandom(), $urandom()});
                if (ram_rdata !== old) begin
                    error($sformatf("focus RAM write of word %0d gives rdata %h, old word %h", other, ram_rdata, old));
                end
                held = ram_rdata;
            end else begin
                ram_cycle(0, $urandom_range(1), $urandom_range(255), {$urandom(), $urandom(), $urandom(), $urandom()});
                holds++;
                if (ram_rdata !== held) begin
                    error($sformatf("focus RAM rdata %h in cycle %0d after the read of word %0d, held %h",
                                    ram_rdata, i + 1, address, held));
                end
            end
        end
        ram_read(address, "second");
        ram_read((address + 1) % 256, "neighbour");
    endtask

    // Functional mode first. In scan shift the clock gates are open, so the
    // macro models must hold rdata by their own enables.
    initial begin
        @(negedge clk);
        for (int mode = 0; mode < 2; mode++) begin
            scan_en = 1'(mode);
            for (int w = 0; w < 64; w++) begin
                rf_cycle(0, 0, 1, w, {$urandom(), $urandom()});
            end
            for (int w = 0; w < 256; w++) begin
                ram_cycle(1, 1, w, {$urandom(), $urandom(), $urandom(), $urandom()});
            end
            for (int round = 0; round < ROUNDS; round++) begin
                rf_hold($urandom_range(63));
                ram_hold($urandom_range(255));
            end
        end

        $display("CHECKS holds %0d reads %0d writes %0d ERRORS %0d", holds, reads, rf_writes + ram_writes, errors);
        $finish;
    end

endmodule
