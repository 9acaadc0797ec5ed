`timescale 1ns/1ps

module voq_apb_master
    import voq_tb_pkg::*;
(
    input  logic        pclk,
    input  logic        presetn,
    output logic        apb_psel,
    output logic        apb_penable,
    output logic        apb_pwrite,
    output logic [11:0] apb_paddr,
    output logic [31:0] apb_pwdata,
    input  logic [31:0] apb_prdata,
    input  logic        apb_pready,
    input  logic        apb_pslverr
);

    int timeout_cycles = 100;
    realtime drive_delay = 1ns;
    bit busy = 1'b0;
    int longest_access = 0;        // pclk cycles from setup to the completing edge
    longint accesses = 0;

    initial begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
    end

    // One APB3 access. It is abandoned, with completed low, when presetn falls, since the master is reset too.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, output bit completed);
        int cycles = 0;

        read_data = '0;
        error = 1'b0;
        completed = 1'b0;
        wait (!busy);
        busy = 1'b1;

        // Signals change a little after the edge, clear of the sampling edge whatever the scheduler does
        @(posedge pclk);
        #(drive_delay);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? write_data : 32'd0;

        @(posedge pclk);
        if (presetn) begin
            #(drive_delay);
            apb_penable = 1'b1;
            forever begin
                @(posedge pclk);
                cycles++;
                if (!presetn)
                    break;
                if (apb_pready === 1'b1) begin
                    read_data = apb_prdata;
                    error = apb_pslverr;
                    completed = 1'b1;
                    break;
                end
                if (cycles > timeout_cycles) begin
                    report_error($sformatf("APB %s of 0x%03h not complete after %0d pclk cycles",
                                           write ? "write" : "read", address, cycles));
                    break;
                end
            end
        end

        #(drive_delay);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = '0;
        if (cycles + 1 > longest_access)
            longest_access = cycles + 1;
        accesses++;
        busy = 1'b0;
    endtask

endmodule
