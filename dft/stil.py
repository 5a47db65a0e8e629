"""STIL (IEEE 1450) writer for the scan patterns and their protocol."""

from frame import CLOCKS, ordered_ports, port_bits


def shift_register_sequence(stages=9, taps=(9, 5)):
    """One period of a maximal-length shift register sequence, from the all-ones state."""
    state = (1 << stages) - 1
    bits = []
    for _ in range((1 << stages) - 1):
        bits.append(str(state >> (stages - 1) & 1))
        feedback = 0
        for tap in taps:
            feedback ^= state >> (tap - 1) & 1
        state = (state << 1 | feedback) & ((1 << stages) - 1)
    return "".join(bits)


# The chain test loads a sequence that repeats nowhere within a chain, not a short repeat such
# as 0011. A scan enable stuck at 0 can close a loop of cells in a chain, which keeps its start
# values, and a loop of four could hold 0011 in step and unload as a good chain would. The
# sequence is turned to begin with 0011, so that short chains still see both edges.
SEQUENCE = shift_register_sequence()
FLUSH = SEQUENCE[SEQUENCE.index("0011"):] + SEQUENCE[:SEQUENCE.index("0011")]
SHIFT_HIGH = ("scan_mode", "scan_en", "rst_n", "axi_rst_n")


class StilError(ValueError):
    pass


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


class Writer:
    def __init__(self, frame, source):
        self.frame = frame
        self.source = source
        netlist = frame.netlist
        self.inputs = []
        self.outputs = []
        self.clocks = []
        for port in ordered_ports(netlist):
            for bit in port_bits(netlist, port):
                if netlist.ports[port] == "output":
                    self.outputs.append(bit)
                elif port in CLOCKS:
                    self.clocks.append(bit)
                else:
                    self.inputs.append(bit)
        self.signals = [bit for port in ordered_ports(netlist) for bit in port_bits(netlist, port)]
        self.length = frame.length
        self.column = {node: position for position, node in enumerate(frame.pattern_inputs)}
        self.shift_values = "".join("1" if bit.split("[")[0] in SHIFT_HIGH else "0" for bit in self.inputs)
        for chain in frame.chains:
            parity, running = [], 0
            for step in chain["steps"]:
                running ^= step
                parity.append(running)
            chain["parity"] = parity

    def check(self, text):
        if len(text) != self.length:
            raise StilError(f"scan data of {len(text)} characters, not {self.length}")
        return text

    # Scan data

    def load(self, chain, row):
        members = chain["members"]
        count = len(members)
        characters = ["0"] * (self.length - count)
        for position in range(count - 1, -1, -1):
            node = self.frame.flop_nodes[members[position]]["loaded"]
            characters.append(str(int(row[self.column[node]]) ^ chain["parity"][position]))
        return self.check("".join(characters))

    def unload(self, chain, states):
        """Strobes at scan_out from the captured states (0, 1 or None for X), cell nearest scan_out first."""
        members = chain["members"]
        count = len(members)
        characters = []
        for step in range(count):
            position = count - 1 - step
            value = states[members[position]]
            if value is None:
                characters.append("X")
            else:
                value ^= chain["parity"][position] ^ chain["parity"][-1] ^ chain["out_inverted"]
                characters.append("H" if value else "L")
        characters += ["X"] * (self.length - count)
        return self.check("".join(characters))

    def flush(self, chain):
        loaded = (FLUSH * (self.length // len(FLUSH) + 1))[:self.length]
        count = len(chain["members"])
        expected = []
        for step in range(self.length):
            if step < count:
                expected.append("H" if int(loaded[self.length - count + step]) ^ chain["inverted"] else "L")
            else:
                expected.append("X")
        return self.check(loaded), self.check("".join(expected))

    # File

    def write(self, path, patterns):
        """patterns: (row, capture inputs, output strobes, captured states) of each pattern in order."""
        frame = self.frame
        chains = frame.chains
        lines = [
            "STIL 1.0;",
            f"// Written by dft/atpg.py from the netlist with SHA-256 {self.source}",
            "",
            "Header {",
            '    Title "gyantse_rcw stuck-at scan patterns";',
            f'    Source "netlist SHA-256 {self.source}";',
            "}",
            "",
            "Signals {",
        ]
        for signal in self.signals:
            direction = "Out" if signal in self.outputs else "In"
            lines.append(f'    "{signal}" {direction};')
        lines += ["}", "", "SignalGroups {",
                  f"    \"pi\" = '{quoted(self.inputs)}';",
                  f"    \"po\" = '{quoted(self.outputs)}';"]
        for index, chain in enumerate(chains):
            lines.append(f"    \"c{index}_si\" = '\"{chain['scan_in']}\"' {{ ScanIn {self.length}; }}")
            lines.append(f"    \"c{index}_so\" = '\"{chain['scan_out']}\"' {{ ScanOut {self.length}; }}")
        lines += ["}", "", "ScanStructures {"]
        for index, chain in enumerate(chains):
            lines += [
                f'    ScanChain "c{index}" {{',
                f"        ScanLength {len(chain['members'])};",
                f"        ScanIn \"{chain['scan_in']}\";",
                f"        ScanOut \"{chain['scan_out']}\";",
                f"        ScanInversion {chain['inverted']};",
                f"        ScanMasterClock \"{chain['clock']}\";",
                "        ScanCells",
            ]
            for member, step in zip(chain["members"], chain["steps"]):
                lines.append(f"            {'!' if step else ''}\"{member}\"")
            lines += ["        ;", "    }"]
        lines += [
            "}", "",
            "Timing {",
            '    WaveformTable "wft" {',
            "        Period '40ns';",
            "        Waveforms {",
            "            \"pi\" { 01 { '0ns' D/U; } }",
            "            \"po\" { LHX { '0ns' X; '10ns' L/H/X; } }",
        ]
        for clock in self.clocks:
            lines.append(f"            \"{clock}\" {{ 0 {{ '0ns' D; }} P {{ '0ns' D; '20ns' U; '30ns' D; }} }}")
        clock_pulse = " ".join(f'"{clock}" = P;' for clock in self.clocks)
        clock_low = " ".join(f'"{clock}" = 0;' for clock in self.clocks)
        scan_parameters = " ".join(f'"c{index}_si" = #; "c{index}_so" = #;' for index in range(len(chains)))
        lines += [
            "        }", "    }", "}", "",
            'PatternBurst "atpg_burst" { PatList { "atpg"; } }',
            'PatternExec { PatternBurst "atpg_burst"; }',
            "",
            "Procedures {",
            '    "load_unload" {',
            '        W "wft";',
            f'        C {{ "pi" = {self.shift_values}; "po" = {"X" * len(self.outputs)}; {clock_low} }}',
            f"        Shift {{ V {{ {scan_parameters} {clock_pulse} }} }}",
            "    }",
            '    "capture" {',
            '        W "wft";',
            f'        V {{ "pi" = \\r{len(self.inputs)} #; "po" = \\r{len(self.outputs)} #; {clock_pulse} }}',
            "    }",
            "}",
            "",
            'Pattern "atpg" {',
            '    W "wft";',
            "    Ann {* chain_test *}",
        ]

        def call(loads, unloads):
            body = []
            for index in range(len(chains)):
                body.append(f'        "c{index}_si" = {loads[index]};')
                body.append(f'        "c{index}_so" = {unloads[index]};')
            return ['    Call "load_unload" {'] + body + ["    }"]

        flushes = [self.flush(chain) for chain in chains]
        padding = "0" * self.length
        unknown = "X" * self.length
        lines += call([loaded for loaded, _ in flushes], [unknown] * len(chains))
        lines += call([padding] * len(chains), [expected for _, expected in flushes])

        previous = None
        for number, (row, capture_inputs, strobes, states) in enumerate(patterns):
            loads = [self.load(chain, row) for chain in chains]
            unloads = [self.unload(chain, previous) if previous else unknown for chain in chains]
            lines.append(f"    Ann {{* pattern {number} *}}")
            lines += call(loads, unloads)
            if len(capture_inputs) != len(self.inputs) or len(strobes) != len(self.outputs):
                raise StilError(f"pattern {number}: capture vector of the wrong width")
            lines += ['    Call "capture" {', f'        "pi" = {capture_inputs};', f'        "po" = {strobes};', "    }"]
            previous = states
        lines.append("    Ann {* unload *}")
        final = [self.unload(chain, previous) if previous else unknown for chain in chains]
        lines += call([padding] * len(chains), final)
        lines += ["}", ""]
        path.write_text("\n".join(lines))
