module macro_tb;

    logic         clk = 1'b0;

    logic         rf_ren = 1'b0;
    logic [5:0]   rf_raddr = '0;
    logic [63:0]  rf_rdata;
    logic         rf_wen = 1'b0;
    logic [5:0]   rf_waddr = '0;
    logic [63:0]  rf_wdata = '0;
    logic [63:0]  rf_wmask = '0;

    logic         ram_ce = 1'b0;
    logic         ram_we = 1'b0;
    logic [7:0]   ram_addr = '0;
    logic [127:0] ram_wdata = '0;
    logic [127:0] ram_rdata;

    logic [63:0]  rf_expected [64];
    logic [127:0] ram_expected [256];
    int           errors = 0;
    int           checks = 0;

    fakeregfile_64x64 u_regfile (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (rf_ren),
        .raddr_in  (rf_raddr),
        .rdata_out (rf_rdata),
        .wen_in    (rf_wen),
        .waddr_in  (rf_waddr),
        .wdata_in  (rf_wdata),
        .wmask_in  (rf_wmask)
    );

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata),
        .rd_out  (ram_rdata)
    );

    always #5 clk = ~clk;

    task automatic check_rf(string what, logic [63:0] expected);
        checks++;
        if (rf_rdata !== expected) begin
            errors++;
            $error("regfile %s: read %h, expected %h", what, rf_rdata, expected);
        end
    endtask

    task automatic check_ram(string what, logic [127:0] expected);
        checks++;
        if (ram_rdata !== expected) begin
            errors++;
            $error("ram %s: read %h, expected %h", what, ram_rdata, expected);
        end
    endtask

    // one cycle on each port: inputs change at the falling edge
    task automatic rf_cycle(bit write, int waddr, logic [63:0] data, logic [63:0] mask, bit read, int raddr);
        @(negedge clk);
        rf_wen = write;
        rf_waddr = 6'(waddr);
        rf_wdata = data;
        rf_wmask = mask;
        rf_ren = read;
        rf_raddr = 6'(raddr);
        @(negedge clk);
        rf_wen = 1'b0;
        rf_ren = 1'b0;
    endtask

    task automatic ram_cycle(bit enable, bit write, int address, logic [127:0] data);
        @(negedge clk);
        ram_ce = enable;
        ram_we = write;
        ram_addr = 8'(address);
        ram_wdata = data;
        @(negedge clk);
        ram_ce = 1'b0;
        ram_we = 1'b0;
    endtask

    initial begin
        logic [63:0]  mask;
        logic [63:0]  data;
        logic [127:0] wide;
        logic [63:0]  held;
        int           address;
        int           other;
        bit           write;

        // regfile: ones, then zeros through the mask
        rf_cycle(1, 5, '1, '1, 0, 0);
        rf_cycle(0, 0, '0, '0, 1, 5);
        check_rf("ones", '1);
        mask = 64'h00ff_00ff_f0f0_8001;
        rf_cycle(1, 5, '0, mask, 1, 5);
        check_rf("read during write", '1);
        rf_cycle(0, 0, '0, '0, 1, 5);
        check_rf("masked-off bits kept", ~mask);
        rf_cycle(1, 5, '0, ~mask, 0, 0);
        rf_cycle(0, 0, '0, '0, 1, 5);
        check_rf("zeros", '0);

        // regfile: a read without ren holds the output
        rf_cycle(1, 6, 64'h1234_5678_9abc_def0, '1, 0, 0);
        held = rf_rdata;
        rf_cycle(0, 0, '0, '0, 0, 6);
        check_rf("output held without read enable", held);

        // regfile: random traffic against a word-level model
        for (int i = 0; i < 64; i++) begin
            rf_cycle(1, i, {$urandom, $urandom}, '1, 0, 0);
        end
        for (int i = 0; i < 64; i++) begin
            rf_cycle(0, 0, '0, '0, 1, i);
            rf_expected[i] = rf_rdata;
        end
        for (int i = 0; i < 4000; i++) begin
            address = $urandom_range(63);
            other = ($urandom_range(3) == 0) ? address : $urandom_range(63);
            data = {$urandom, $urandom};
            mask = {$urandom, $urandom};
            write = 1'($urandom_range(1));
            rf_cycle(write, address, data, mask, 1, other);
            check_rf("random read", rf_expected[other]);
            if (write) begin
                rf_expected[address] = rf_expected[address] & ~mask | data & mask;
            end
        end

        // ram: ones, then zeros, read during write
        ram_cycle(1, 1, 17, '1);
        ram_cycle(1, 0, 17, '0);
        check_ram("ones", '1);
        ram_cycle(1, 1, 17, '0);
        check_ram("read during write", '1);
        ram_cycle(1, 0, 17, '0);
        check_ram("zeros", '0);
        ram_cycle(0, 1, 17, '1);
        ram_cycle(1, 0, 17, '0);
        check_ram("no write without chip enable", '0);
        wide = ram_rdata;
        ram_cycle(0, 0, 17, '0);
        check_ram("output held without chip enable", wide);

        // ram: random traffic
        for (int i = 0; i < 256; i++) begin
            ram_cycle(1, 1, i, {$urandom, $urandom, $urandom, $urandom});
        end
        for (int i = 0; i < 256; i++) begin
            ram_cycle(1, 0, i, '0);
            ram_expected[i] = ram_rdata;
        end
        for (int i = 0; i < 4000; i++) begin
            address = $urandom_range(255);
            wide = {$urandom, $urandom, $urandom, $urandom};
            write = 1'($urandom_range(1));
            ram_cycle(1, write, address, wide);
            check_ram("random read", ram_expected[address]);
            if (write) begin
                ram_expected[address] = wide;
            end
        end

        $display("CHECKS %0d ERRORS %0d", checks, errors);
        if (errors != 0) begin
            $fatal(1, "macro model test failed");
        end
        $finish;
    end

endmodule
