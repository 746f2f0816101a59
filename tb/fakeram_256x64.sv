// SRAM macro model

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);
    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:255];

    reg        fault_on;
    reg [7:0]  fault_addr;
    reg [63:0] fault_mask;
    reg        fault_value;

    // Find a text inside another, from a given index
    function integer find_text(input string text, input string part, input integer from);
        integer i;
        integer j;
        integer hit;
        begin
            find_text = -1;
            for (i = from; i + part.len() <= text.len() && find_text < 0; i = i + 1) begin
                hit = 1;
                for (j = 0; j < part.len(); j = j + 1)
                    if (text[i + j] != part[j])
                        hit = 0;
                if (hit)
                    find_text = i;
            end
        end
    endfunction

    // Match the partition and bank of a fault to this instance
    function integer holds_bank(input string path, input integer partition, input integer bank);
        string  part_name;
        integer place;
        integer i;
        begin
            holds_bank = 0;
            part_name = $sformatf("u_part%0d", partition);
            place = find_text(path, part_name, 0);
            while (place >= 0 && !holds_bank) begin
                i = place + part_name.len();
                if (i >= path.len() || path[i] < "0" || path[i] > "9") begin
                    place = find_text(path, "bank", i);
                    while (place >= 0 && !holds_bank) begin
                        i = place + 4;
                        while (i < path.len() && (path[i] == "_" || path[i] == "[" || path[i] == "\\"))
                            i = i + 1;
                        if (i < path.len() && path[i] == "0" + bank && (i + 1 >= path.len() || path[i + 1] < "0" || path[i + 1] > "9"))
                            holds_bank = 1;
                        place = find_text(path, "bank", place + 4);
                    end
                    place = -1;
                end else begin
                    place = find_text(path, part_name, place + 1);
                end
            end
        end
    endfunction

    // Stuck bits for the BIST fault run come from the plusargs stuck0 to
    // stuck3, each "P,B,ADDR,BIT,VALUE" with ADDR in hex (+stuck0=2,1,35,17,1).
    // An instance takes a fault when its path contains "u_part<P>" and, after
    // it, "bank" followed by any "_", "[" or "\" characters and the digit B. This
    // holds for RTL names and for the flattened or escaped names of a netlist.
    initial begin : setup
        string  path;
        string  entry;
        integer n;
        integer partition;
        integer bank;
        integer address;
        integer bit_index;
        integer value;
        integer fields;

        for (n = 0; n < 256; n = n + 1)
            mem[n] = {$urandom, $urandom};
        rd_out = {$urandom, $urandom};
        fault_on = 1'b0;
        fault_addr = 8'd0;
        fault_mask = 64'd0;
        fault_value = 1'b0;

        path = $sformatf("%m");
        for (n = 0; n < 4; n = n + 1) begin
            if ($value$plusargs($sformatf("stuck%0d=%%s", n), entry)) begin
                fields = $sscanf(entry, "%d,%d,%h,%d,%d", partition, bank, address, bit_index, value);
                if (fields != 5)
                    $display("BENCH FAIL: stuck%0d=%s is not P,B,ADDR,BIT,VALUE", n, entry);
                else if (holds_bank(path, partition, bank)) begin
                    fault_on = 1'b1;
                    fault_addr = address[7:0];
                    fault_mask = 64'd1 << bit_index;
                    fault_value = value[0];
                    $display("fault: %s bit %0d of address 0x%02h stuck at %0d", path, bit_index, address[7:0], value[0]);
                end
            end
        end
    end

    // Apply the stuck bit to a word of the fault address
    function [63:0] with_fault(input [7:0] address, input [63:0] word);
        begin
            with_fault = word;
            if (fault_on && address == fault_addr)
                with_fault = fault_value ? (word | fault_mask) : (word & ~fault_mask);
        end
    endfunction

    // Show a random word after an unselected cycle, because a two-state
    // simulator would otherwise hide a design that relies on a held read.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= with_fault(addr_in, mem[addr_in]);
            if (we_in)
                mem[addr_in] <= with_fault(addr_in, wd_in);
        end else begin
            rd_out <= {$urandom, $urandom};
        end
    end
endmodule
