timing-1: the flow's timing against sign-off's
==============================================

The worst hold of signoff-3 was +0.042 ns, and the flow's own routed timing read hold up
to 19 ps better than sign-off's (table below), so a small change could fail sign-off
while the flow showed it clean. We compared the two endpoint by endpoint and found three
causes, all in the parasitics that the flow handed its timer:

* The flow extracted once, at the kit's nominal capacitance, and timed both corners on
  it. Sign-off scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast
  one (its SPEF headers give ``*C_UNIT 1.12 PF`` and ``0.88``). Nominal wires made fast
  hold look better and slow setup look better.
* The platform's ``setRC.tcl`` sets every via layer to 2 ohms, and the router's database
  keeps that from stage to stage, so the extraction used 2 ohms where sign-off uses the
  technology LEF's 20 ohms (Via1 to Via4, 22 on Cont, 4 and 2.2 on the top vias).
* The SDC counts port budgets from the registers' mean clock arrival at the moment it
  is read. The flow read it before the extraction, so its port paths took the arrival of
  unloaded wires, while sign-off reads it with the parasitics in place.

``flow/wire_rc.tcl`` now restores the LEF's via resistance, scales the estimates' wire
capacitance by corner, and in the routed stages writes one SPEF per corner with the
scaled capacitance, reads it, reads the SDC again and then the SPEF once more (a load
set after the SPEF is timed wrongly until it is read again). The hold margin of the
routed fix stage is 0.02 ns, and the 0.06 to 0.1 ns that the banks' inputs got on top
during repair are gone, since the bank clock now leads their data (run bank-1).

The comparison is ``make timing-compare`` after a sign-off run. It lists the worst
endpoints of each mode and corner twice: in the router's timer on the flow's own
extraction, and in OpenROAD's timer, as sign-off runs it, on the sign-off run's layout
and parasitics. The second list equals sign-off's own report (setup +1.1301 ns func,
hold +0.0399 ns shift). Differences are flow minus sign-off, so a negative one means
the flow reads less slack.

==================  =========================  =========================
Mode, corner        before, mean / largest     after, mean / largest
==================  =========================  =========================
func, slow setup    +19 / +22 ps               -20 / -39 ps
func, fast hold     +9 / +19 ps                -1 / -3 ps
shift, slow setup   +422 / +460 ps             +2 / +24 ps
shift, fast hold    +8 / +19 ps                -1 / -3 ps
==================  =========================  =========================

Before is the layout of signoff-3 with the flow's old extraction, against sign-off's
SPEF of that layout in the router's timer (commit ``8e3ed04``). After is the layout of
signoff-4 (commit ``d3c97f8``), 20 endpoints each.

Hold now agrees within 3.4 ps at every one of the 40 endpoints, and the flow reads it a
little worse than sign-off. Setup does not meet the 10 ps aim. The worst setup endpoint
agrees within 0.3 ps, but endpoints behind many short nets (the clock gates' enables in
the staging buffer, the read mux) read up to 39 ps worse in the flow. Comparing the two
SPEF files net by net, the resistance agrees within 0.5%, while the router's extractor
gives nets under 5 fF 8% more capacitance and nets of 5 to 20 fF 4% more, with nets over
50 fF equal. None of its extraction options that we tried (context depth, coupling
model, coupling threshold, older engine versions) removed that without moving other
endpoints as far the other way. The gap errs on the safe side for setup, so the setup
margin of repair stays 0.05 ns and no margin is added for it.

The full lists, as ``flow/compare_timing.py`` printed them::


    func slow (setup), the 20 worst sign-off endpoints

     sign-off      flow  diff ps  endpoint
       1.1301    1.1298     -0.3  u_cube.u_read.dop_rsp_data[142]$_DFF_P_/D
       1.2383    1.2425     +4.2  u_cube.u_read.dop_rsp_data[191]$_DFF_P_/D
       1.3775    1.3421    -35.4  u_cube.u_stage.gen_buffer[1].gen_beat[1].u_gate.u_cell/GATE
       1.3921    1.3632    -28.9  u_cube.u_read.dop_rsp_data[180]$_DFF_P_/D
       1.4327    1.3936    -39.1  u_cube.u_stage.fill_keep_base[1]$_DFFE_PP_/D
       1.4355    1.3999    -35.6  u_cube.u_stage.gen_buffer[1].gen_beat[5].u_gate.u_cell/GATE
       1.4431    1.4427     -0.4  u_cube.u_banks.bank_row[19]$_DFFE_PP_/D
       1.4501    1.4141    -36.0  u_cube.u_stage.gen_buffer[1].gen_beat[6].u_gate.u_cell/GATE
       1.4512    1.4540     +2.8  u_cube.u_banks.bank_row[1]$_DFFE_PP_/D
       1.4576    1.4633     +5.7  u_cube.u_banks.bank_row[28]$_DFFE_PP_/D
       1.4619    1.4276    -34.3  u_cube.u_stage.gen_buffer[1].gen_beat[4].u_gate.u_cell/GATE
       1.4634    1.4777    +14.3  u_cube.u_banks.bank_row[10]$_DFFE_PP_/D
       1.4753    1.4446    -30.7  u_cube.u_stage.read_beat[1]$_DFFE_PP_/D
       1.4909    1.4569    -34.0  u_cube.u_stage.gen_buffer[1].gen_beat[2].u_gate.u_cell/GATE
       1.4959    1.4636    -32.3  u_cube.u_read.dop_rsp_data[179]$_DFF_P_/D
       1.4999    1.4711    -28.8  u_cube.u_stage.gen_buffer[0].gen_beat[1].u_gate.u_cell/GATE
       1.5115    1.4786    -32.9  u_cube.u_stage.fill_expected[0]$_DFFE_PP_/D
       1.5242    1.5011    -23.1  u_cube.u_stage.block_magnitude[12]$_DFFE_PP_/D
       1.5270    1.5282     +1.2  u_cube.u_read.dop_rsp_data[66]$_DFF_P_/D
       1.5451    1.5117    -33.4  u_cube.u_stage.gen_buffer[1].gen_beat[3].u_gate.u_cell/GATE

    func fast (hold), the 20 worst sign-off endpoints

     sign-off      flow  diff ps  endpoint
       0.0844    0.0825     -1.9  u_cube.u_stage.gen_buffer[0].gen_beat[0].slice_data[16]$_DFF_P_/D
       0.0847    0.0832     -1.5  u_cube.u_stage.gen_buffer[0].gen_beat[2].slice_data[19]$_DFF_P_/D
       0.0851    0.0847     -0.4  u_cube.u_stage.gen_buffer[0].gen_beat[1].slice_data[54]$_DFF_P_/D
       0.0859    0.0835     -2.4  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[37]$_DFF_P_/D
       0.0867    0.0833     -3.4  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[52]$_DFF_P_/D
       0.0880    0.0872     -0.8  u_cube.u_stage.gen_buffer[0].gen_beat[7].slice_data[54]$_DFF_P_/D
       0.0885    0.0851     -3.4  u_cube.u_stage.gen_buffer[0].gen_beat[0].slice_data[19]$_DFF_P_/D
       0.0887    0.0886     -0.1  u_cube.u_stage.gen_buffer[0].gen_beat[2].slice_data[16]$_DFF_P_/D
       0.0893    0.0882     -1.1  u_cube.u_stage.gen_buffer[0].gen_beat[1].slice_data[16]$_DFF_P_/D
       0.0897    0.0882     -1.5  u_cube.u_stage.gen_buffer[0].gen_beat[7].slice_data[16]$_DFF_P_/D
       0.0902    0.0906     +0.4  u_cube.u_stage.gen_buffer[0].gen_beat[3].slice_data[54]$_DFF_P_/D
       0.0905    0.0920     +1.5  u_cube.u_stage.gen_buffer[1].gen_beat[2].slice_data[38]$_DFF_P_/D
       0.0906    0.0882     -2.4  u_cube.u_stage.gen_buffer[1].gen_beat[7].slice_data[37]$_DFF_P_/D
       0.0910    0.0881     -2.9  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[53]$_DFF_P_/D
       0.0918    0.0894     -2.4  u_cube.u_stage.gen_buffer[0].gen_beat[3].slice_data[19]$_DFF_P_/D
       0.0935    0.0941     +0.6  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[38]$_DFF_P_/D
       0.0938    0.0937     -0.1  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[58]$_DFF_P_/D
       0.0939    0.0931     -0.8  u_cube.u_stage.gen_buffer[1].gen_beat[0].slice_data[15]$_DFF_P_/D
       0.0942    0.0939     -0.3  u_cube.u_stage.gen_buffer[0].gen_beat[3].slice_data[16]$_DFF_P_/D
       0.0950    0.0920     -3.0  u_cube.u_stage.gen_buffer[1].gen_beat[7].slice_data[53]$_DFF_P_/D

    shift slow (setup), the 20 worst sign-off endpoints

     sign-off      flow  diff ps  endpoint
      16.4215   16.4264     +4.9  u_cube.u_banks.bank_enable[3]$_DFF_P_/D
      16.4385   16.4168    -21.7  u_cube.u_stage.evt_drop$_SDFF_PP0_/D
      16.4740   16.4663     -7.7  u_cube.u_read.dop_req_ready$_DFF_P_/D
      16.5379   16.5455     +7.6  u_cube.u_banks.bank_read[3]$_DFF_P_/D
      16.6114   16.6352    +23.8  u_cube.u_banks.bank_enable[1]$_DFF_P_/D
      16.7062   16.7000     -6.2  u_cube.u_pack.group_last$_DFF_P_/D
      16.8444   16.8611    +16.7  u_cube.u_banks.bank_write[3]$_DFF_P_/D
      16.8924   16.8921     -0.3  u_cube.u_pack.beat_count[1]$_DFFE_PP_/D
      16.9242   16.9320     +7.8  u_cube.u_pack.beat_count[0]$_DFFE_PP_/D
      16.9464   16.9376     -8.8  u_cube.u_stage.fill_buffer$_DFFE_PP_/D
      16.9748   16.9678     -7.0  u_cube.u_read.queue_count[0]$_DFF_P_/D
      16.9867   16.9790     -7.7  u_cube.u_banks.group_loaded[0]$_DFF_P_/D
      17.0019   17.0193    +17.4  u_cube.u_banks.bank_read[1]$_DFF_P_/D
      17.0160   17.0164     +0.4  u_cube.u_pack.beat_count[2]$_DFFE_PP_/D
      17.0267   17.0199     -6.8  u_cube.u_stage.rfft_ready$_DFF_P_/D
      17.0544   17.0770    +22.6  u_cube.u_read.dop_rsp_valid$_DFF_P_/D
      17.0834   17.0801     -3.3  u_cube.u_align.slot_busy[2]$_DFFE_PP_/D
      17.1768   17.1774     +0.6  u_cube.u_align.read_slot[0]$_DFFE_PP_/D
      17.1898   17.2006    +10.8  u_cube.u_align.read_active$_DFFE_PP_/D
      17.2154   17.2066     -8.8  u_cube.u_stage.fill_expected[0]$_DFFE_PP_/D

    shift fast (hold), the 20 worst sign-off endpoints

     sign-off      flow  diff ps  endpoint
       0.0399    0.0408     +0.9  u_ao.u_reset_sync.first_stage$_DFF_P_/D
       0.0844    0.0825     -1.9  u_cube.u_stage.gen_buffer[0].gen_beat[0].slice_data[16]$_DFF_P_/D
       0.0847    0.0832     -1.5  u_cube.u_stage.gen_buffer[0].gen_beat[2].slice_data[19]$_DFF_P_/D
       0.0851    0.0847     -0.4  u_cube.u_stage.gen_buffer[0].gen_beat[1].slice_data[54]$_DFF_P_/D
       0.0859    0.0835     -2.4  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[37]$_DFF_P_/D
       0.0867    0.0833     -3.4  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[52]$_DFF_P_/D
       0.0880    0.0872     -0.8  u_cube.u_stage.gen_buffer[0].gen_beat[7].slice_data[54]$_DFF_P_/D
       0.0885    0.0851     -3.4  u_cube.u_stage.gen_buffer[0].gen_beat[0].slice_data[19]$_DFF_P_/D
       0.0887    0.0886     -0.1  u_cube.u_stage.gen_buffer[0].gen_beat[2].slice_data[16]$_DFF_P_/D
       0.0893    0.0882     -1.1  u_cube.u_stage.gen_buffer[0].gen_beat[1].slice_data[16]$_DFF_P_/D
       0.0897    0.0882     -1.5  u_cube.u_stage.gen_buffer[0].gen_beat[7].slice_data[16]$_DFF_P_/D
       0.0902    0.0906     +0.4  u_cube.u_stage.gen_buffer[0].gen_beat[3].slice_data[54]$_DFF_P_/D
       0.0905    0.0920     +1.5  u_cube.u_stage.gen_buffer[1].gen_beat[2].slice_data[38]$_DFF_P_/D
       0.0906    0.0882     -2.4  u_cube.u_stage.gen_buffer[1].gen_beat[7].slice_data[37]$_DFF_P_/D
       0.0910    0.0881     -2.9  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[53]$_DFF_P_/D
       0.0918    0.0894     -2.4  u_cube.u_stage.gen_buffer[0].gen_beat[3].slice_data[19]$_DFF_P_/D
       0.0935    0.0941     +0.6  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[38]$_DFF_P_/D
       0.0938    0.0937     -0.1  u_cube.u_stage.gen_buffer[1].gen_beat[6].slice_data[58]$_DFF_P_/D
       0.0939    0.0931     -0.8  u_cube.u_stage.gen_buffer[1].gen_beat[0].slice_data[15]$_DFF_P_/D
       0.0942    0.0939     -0.3  u_cube.u_stage.gen_buffer[0].gen_beat[3].slice_data[16]$_DFF_P_/D

    mode   corner  sign-off worst  flow worst  mean diff ps  largest diff ps
    func   slow           1.1301      1.1298         -19.8            -39.1
    func   fast           0.0844      0.0825          -1.3             -3.4
    shift  slow          16.4215     16.4168          +1.7            +23.8
    shift  fast           0.0399      0.0408          -1.1             -3.4
    compare_timing: 2 mode and corner pairs differ by more than 10.0 ps
