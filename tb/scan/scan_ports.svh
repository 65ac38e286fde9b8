    // CHAIN PINS
    // A chain's scan input and output are named by port and bit in
    // scan_chains.svh. Only the ports that the stitch may share are here, so a
    // chain on any other pin stops the bench at its start.
    function automatic bit scan_in_known(input int chain);
        return SCAN_IN_PORT[chain] inside {"scan_in", "adc_fringe", "adc_head", "adc_sel"};
    endfunction

    function automatic bit scan_out_known(input int chain);
        return SCAN_OUT_PORT[chain] inside {"scan_out", "head_data", "head_gate", "head_phase", "dac_din", "dac_sync_n"};
    endfunction

    task automatic drive_scan_in(input int chain, input logic value);
        case (SCAN_IN_PORT[chain])
            "scan_in":    scan_in[SCAN_IN_BIT[chain]] = value;
            "adc_fringe": adc_fringe[SCAN_IN_BIT[chain]] = value;
            "adc_head":   adc_head[SCAN_IN_BIT[chain]] = value;
            "adc_sel":    adc_sel = value;
            default:      $fatal(1, "chain %0d: no scan input %s in the bench", chain, SCAN_IN_PORT[chain]);
        endcase
    endtask

    function automatic logic scan_out_of(input int chain);
        case (SCAN_OUT_PORT[chain])
            "scan_out":   return scan_out[SCAN_OUT_BIT[chain]];
            "head_data":  return head_data[SCAN_OUT_BIT[chain]];
            "head_gate":  return head_gate[SCAN_OUT_BIT[chain]];
            "head_phase": return head_phase[SCAN_OUT_BIT[chain]];
            "dac_din":    return dac_din;
            "dac_sync_n": return dac_sync_n;
            default:      return 1'bx;
        endcase
    endfunction

    function automatic string scan_pin(input string port, input int bit_index);
        return bit_index < 0 ? port : $sformatf("%s[%0d]", port, bit_index);
    endfunction

    function automatic int check_scan_pins();
        int unknown = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!scan_in_known(chain) || !scan_out_known(chain)) begin
                $error("chain %0d: pins %s and %s are not all driven and read by the bench", chain,
                    scan_pin(SCAN_IN_PORT[chain], SCAN_IN_BIT[chain]), scan_pin(SCAN_OUT_PORT[chain], SCAN_OUT_BIT[chain]));
                unknown++;
            end
        end
        return unknown;
    endfunction
