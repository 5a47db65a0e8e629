STIL 1.0;

Header {
    Title "two small chains";
}

Signals {
    "clk" In; "rst_n" In; "axi_clk" In; "axi_rst_n" In; "data_in[1..0]" In;
    "scan_mode" In; "scan_en" In; "scan_in[0]" In; "scan_in[1]" In;
    "data_out" Out; "scan_out[0]" Out; "scan_out[1]" Out;
}

SignalGroups {
    "pi" = '"rst_n" + "axi_rst_n" + "data_in[1..0]" + "scan_mode" + "scan_en" + "scan_in[0]" + "scan_in[1]"';
    "po" = '"data_out" + "scan_out[0]" + "scan_out[1]"';
    "c0_si" = '"scan_in[0]"' { ScanIn 3; }
    "c0_so" = '"scan_out[0]"' { ScanOut 3; }
    "c1_si" = '"scan_in[1]"' { ScanIn 3; }
    "c1_so" = '"scan_out[1]"' { ScanOut 3; }
}

ScanStructures {
    ScanChain "c0" {
        ScanLength 3; ScanIn "scan_in[0]"; ScanOut "scan_out[0]"; ScanInversion 1; ScanMasterClock "axi_clk";
        ScanCells "u_a.first" "u_a.second" ! "u_a.third";
    }
    ScanChain "c1" {
        ScanLength 2; ScanIn "scan_in[1]"; ScanOut "scan_out[1]"; ScanInversion 0; ScanMasterClock "clk";
        ScanCells "u_b.first" "u_b.second";
    }
}

Timing {
    WaveformTable "wft" {
        Period '40ns';
        Waveforms {
            "pi" { 01 { '0ns' D/U; } }
            "po" { LHX { '0ns' X; '10ns' L/H/X; } }
            "clk" { 0 { '0ns' D; } P { '0ns' D; '20ns' U; '30ns' D; } }
            "axi_clk" { 0P { '0ns' D; '20ns' D/U; '30ns' D; } }
        }
    }
}

PatternBurst "burst" { PatList { "atpg"; } }
PatternExec { PatternBurst "burst"; }

Procedures {
    "load_unload" {
        W "wft";
        C { "pi" = 11001100; "po" = \r3 X; "clk" = 0; "axi_clk" = 0; }
        Shift { V { "c0_si" = #; "c0_so" = #; "c1_si" = #; "c1_so" = #; "clk" = P; "axi_clk" = P; } }
    }
    "capture" {
        W "wft";
        V { "pi" = \r8 #; "po" = ###; "clk" = P; "axi_clk" = P; }
    }
}

Pattern "atpg" {
    W "wft";
    Ann {* chain_test *}
    Call "load_unload" { "c0_si" = 011; "c0_so" = XXX; "c1_si" = 001; "c1_so" = XXX; }
    Call "load_unload" { "c0_si" = 000; "c0_so" = HLL; "c1_si" = 000; "c1_so" = LHX; }
    Ann {* pattern 0 *}
    Call "load_unload" { "c0_si" = 101; "c0_so" = XXX; "c1_si" = 010; "c1_so" = XXX; }
    Call "capture" { "pi" = 11101000; "po" = HXX; }
    Ann {* pattern 1 *}
    "second": Call "load_unload" { "c0_si" = 110;
        "c0_so" = LHX; "c1_si" = 001; "c1_so" = HLX; }
    Call "capture" { "pi" = 11011000; "po" = LXX; }
    Ann {* unload *}
    Call "load_unload" { "c0_si" = 000; "c0_so" = HHL; "c1_si" = 000; "c1_so" = LLX; }
}
