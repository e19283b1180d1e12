// Result table SRAM wrapper
`include "lpm_params.vh"

module lpm_ram_rt (
    input         clk,
    input         chip_enable,
    input         write_enable,
    input  [10:0] address,
    input  [38:0] write_data,
    output [38:0] read_data
);

    fakeram7_2048x39 u_macro (
        .rd_out(read_data),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(chip_enable)
    );

endmodule
