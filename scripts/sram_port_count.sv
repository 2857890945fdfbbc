// Enable states of each SRAM port at its clock's rising edges, bound into the wrappers for a scratch
// build of the bench. It prints one COUNT line a port at the end of the run.
module sram_port_count (
    input logic clock,
    input logic men,
    input logic wen,
    input logic ren
);

    longint unsigned states [8];
    longint unsigned edges;

    initial begin
        edges = 0;
        for (int state = 0; state < 8; state++) states[state] = 0;
    end

    // X before reset counts in no state
    always @(posedge clock) begin
        edges++;
        if (!$isunknown({men, wen, ren})) states[{men, wen, ren}]++;
    end

    final
        $display("COUNT %m edges %0d men_wen_ren 000 %0d 001 %0d 010 %0d 011 %0d 100 %0d 101 %0d 110 %0d 111 %0d",
                 edges, states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);

endmodule

// The macro pins as the wrappers drive them
bind sram_2p_256x32 sram_port_count a_count (.clock(a_clock), .men(a_enable), .wen(a_enable & a_write), .ren(a_enable & ~a_write));
bind sram_2p_256x32 sram_port_count b_count (.clock(b_clock), .men(b_enable), .wen(b_enable & b_write), .ren(b_enable & ~b_write));
bind sram_1p_256x32 sram_port_count a_count (.clock(clock), .men(enable), .wen(enable & write), .ren(enable & ~write));
bind sram_1p_256x64 sram_port_count a_count (.clock(clock), .men(enable), .wen(enable & write), .ren(enable & ~write));
