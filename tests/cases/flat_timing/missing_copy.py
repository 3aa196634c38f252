#!/usr/bin/env python3
"""Write a made-up pair of sign-off folders whose top holds seven of the eight lane copies."""

import sys
from pathlib import Path

COPIES = 7

LANE = """module rtm_lane (cclk, lclk_f, d, q);
  input cclk;
  input lclk_f;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(cclk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_last (.CLK(lclk_f), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
endmodule
"""

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "missing_copy.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}

"""


def top_netlist():
    lines = ["module sheriff_rtm (cclk, lclk_f, din, dout);", "  input cclk;", "  input lclk_f;", "  input din;",
             "  output dout;"]
    lines += [f"  wire c{k};" for k in range(COPIES + 1)]
    lines.append("  DFFHQNx1_ASAP7_75t_R u_in (.CLK(cclk), .D(din), .QN(c0));")
    for k in range(COPIES):
        lines.append(f"  rtm_lane \\g_lane[{k}].u_lane  (.cclk(cclk), .lclk_f(lclk_f), .d(c{k}), .q(c{k + 1}));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_R u_out (.CLK(lclk_f), .D(c{COPIES}), .QN(dout));")
    return "\n".join(lines + ["endmodule", ""])


def net(name, driver, loads):
    """A star of 0.05 kohm branches from the driver, 0.5 fF at every pin."""
    pins = [driver] + loads
    text = f"*D_NET {name} {0.5 * len(pins):.3f}\n*CONN\n"
    text += "".join(f"{kind} {pin} {direction}\n" for pin, direction, kind in pins)
    text += "*CAP\n" + "".join(f"{index} {pin} 0.5\n" for index, (pin, _, _) in enumerate(pins, 1))
    text += "*RES\n" + "".join(f"{index} {driver[0]} {pin} 0.05\n" for index, (pin, _, _) in enumerate(loads, 1))
    return text + "*END\n\n"


def lane_spef():
    text = HEADER.format(design="rtm_lane", ports="cclk I\nlclk_f I\nd I\nq O")
    text += net("cclk", ("cclk", "I", "*P"), [("u_first:CLK", "I", "*I")])
    text += net("lclk_f", ("lclk_f", "I", "*P"), [("u_last:CLK", "I", "*I")])
    text += net("d", ("d", "I", "*P"), [("u_first:D", "I", "*I")])
    text += net("n1", ("u_first:QN", "O", "*I"), [("u_buf:A", "I", "*I")])
    text += net("n2", ("u_buf:Y", "O", "*I"), [("u_last:D", "I", "*I")])
    return text + net("q", ("u_last:QN", "O", "*I"), [("q", "O", "*P")])


def top_spef():
    def lane_pin(k, pin, direction="I"):
        return (f"g_lane\\[{k}\\].u_lane:{pin}", direction, "*I")

    text = HEADER.format(design="sheriff_rtm", ports="cclk I\nlclk_f I\ndin I\ndout O")
    text += net("cclk", ("cclk", "I", "*P"), [("u_in:CLK", "I", "*I")] + [lane_pin(k, "cclk") for k in range(COPIES)])
    text += net("lclk_f", ("lclk_f", "I", "*P"),
                [("u_out:CLK", "I", "*I")] + [lane_pin(k, "lclk_f") for k in range(COPIES)])
    text += net("din", ("din", "I", "*P"), [("u_in:D", "I", "*I")])
    text += net("c0", ("u_in:QN", "O", "*I"), [lane_pin(0, "d")])
    for k in range(1, COPIES + 1):
        load = lane_pin(k, "d") if k < COPIES else ("u_out:D", "I", "*I")
        text += net(f"c{k}", lane_pin(k - 1, "q", "O"), [load])
    return text + net("dout", ("u_out:QN", "O", "*I"), [("dout", "O", "*P")])


def main():
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} FOLDER")
    root = Path(sys.argv[1])
    for level, netlist, spef in (("rtm_lane", LANE, lane_spef()), ("sheriff_rtm", top_netlist(), top_spef())):
        (root / level / "layout").mkdir(parents=True, exist_ok=True)
        (root / level / "parasitics").mkdir(parents=True, exist_ok=True)
        (root / level / "layout" / "final.v").write_text(netlist)
        for corner in ("SS", "FF"):
            (root / level / "parasitics" / f"{corner}.spef").write_text(spef)


if __name__ == "__main__":
    main()
