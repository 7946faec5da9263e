# Small netlists and parasitics of both levels for the tests of the timing checks: a pipe of two
# flops behind a clock buffer, between two flops of the top, and the SPEF of an unrelated design.

# A resistor and a capacitor to each load: small_spef DESIGN "PORT:DIRECTION..." NET:DRIVER:LOAD,LOAD...
small_spef() {
  local design=$1 ports=$2
  shift 2
  printf '*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n*DATE "0"\n*VENDOR "test"\n*PROGRAM "test"\n*VERSION "1.0"\n' "$design"
  printf '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
  printf '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*PORTS\n'
  for port in $ports; do echo "${port%:*} ${port#*:}"; done
  for net in "$@"; do
    local name driver loads index=0
    IFS=: read -r name driver loads <<< "$net"
    printf '\n*D_NET %s 2.0\n*CONN\n' "$name"
    for pin in $driver ${loads//,/ }; do
      case $pin in
        *.*) echo "*I ${pin/./:} $([ "$pin" = "$driver" ] && echo O || echo I)" ;;
        *) echo "*P $pin $([ "$pin" = "$driver" ] && echo I || echo O)" ;;
      esac
    done
    echo "*CAP"
    for pin in ${loads//,/ }; do index=$((index + 1)); echo "$index ${pin/./:} 1.0"; done
    echo "*RES"
    index=0
    for pin in ${loads//,/ }; do index=$((index + 1)); echo "$index ${driver/./:} ${pin/./:} 0.1"; done
    echo "*END"
  done
}

write_small_levels() {
  local dir=$1
  cat > "$dir/pipe.v" <<'VERILOG'
module cce_pipe (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_buf, middle;
 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buf));
 DFFHQNx1_ASAP7_75t_L first (.CLK(clk_buf), .D(d), .QN(middle));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk_buf), .D(middle), .QN(q));
endmodule
VERILOG
  cat > "$dir/top.v" <<'VERILOG'
module cce (clk, d, q);
 input clk;
 input d;
 output q;
 wire to_pipe, from_pipe;
 DFFHQNx1_ASAP7_75t_L top_in (.CLK(clk), .D(d), .QN(to_pipe));
 cce_pipe u_pipe (.clk(clk), .d(to_pipe), .q(from_pipe));
 DFFHQNx1_ASAP7_75t_L top_out (.CLK(clk), .D(from_pipe), .QN(q));
endmodule
VERILOG
  small_spef cce_pipe "clk:I d:I q:O" \
    "clk:clk:clock_buffer.A" "clk_buf:clock_buffer.Y:first.CLK,second.CLK" \
    "d:d:first.D" "middle:first.QN:second.D" "q:second.QN:q" > "$dir/pipe.spef"
  small_spef cce "clk:I d:I q:O" \
    "clk:clk:top_in.CLK,top_out.CLK,u_pipe.clk" "d:d:top_in.D" \
    "to_pipe:top_in.QN:u_pipe.d" "from_pipe:u_pipe.q:top_out.D" "q:top_out.QN:q" > "$dir/top.spef"
  small_spef other "a:I" "a:a:nothing.A" > "$dir/other.spef"
}
