#!/usr/bin/env python3
"""Writes the SAIF files of the idle power case (check_idle_load.saif, check_idle_idle.saif)."""

# Both windows hold the same activity: the clock gate of every slice stays open and the counter
# behind it runs on, so idle costs as much as full load. Windows are 1,000 cycles of 833 ps.

from pathlib import Path

WINDOW_PS = 833000
HALF_PS = WINDOW_PS // 2


def net(name, toggles, high_ps, end_ps, indent):
    return (f"{' ' * indent}({name} (T0 {end_ps - high_ps}) (T1 {high_ps}) (TZ 0) (TX 0) (TB 0)"
            f" (TC {toggles}))")


def saif(end_ps):
    # The simulator counts time from zero, so a window's SAIF lasts until the window's end.
    lines = ["// Idle power case, written by tests/cases/check_idle_saif.py",
             "(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "case")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {end_ps})",
             " (INSTANCE power_activity_tb", "  (INSTANCE bench", "   (INSTANCE dut", "    (NET"]
    lines += [net(name, toggles, high, end_ps, 5)
              for name, toggles, high in (("clk", 2000, HALF_PS), ("enable", 0, WINDOW_PS), ("busy", 500, HALF_PS))]
    lines.append("    )")
    for index in range(4):
        lines += [f"    (INSTANCE u_slice{index}", "     (INSTANCE u_gate", "      (INSTANCE u_icg", "       (NET"]
        lines += [net(name, toggles, high, end_ps, 8)
                  for name, toggles, high in (("CLK", 2000, HALF_PS), ("ENA", 0, WINDOW_PS), ("SE", 0, 0),
                                              ("GCLK", 2000, HALF_PS))]
        lines += ["       )", "      )", "     )", "     (INSTANCE u_count", "      (NET"]
        lines += [net(name, toggles, HALF_PS, end_ps, 7) for name, toggles in (("value\\[0\\]", 1000), ("value\\[1\\]", 500))]
        lines += ["      )", "     )", "    )"]
    lines += ["    (INSTANCE u_spine", "     (INSTANCE u_state", "      (NET", net("busy", 500, HALF_PS, end_ps, 7),
              "      )", "     )", "    )", "   )", "  )", " )", ")"]
    return "\n".join(lines) + "\n"


folder = Path(__file__).resolve().parent
(folder / "check_idle_load.saif").write_text(saif(2833000))
(folder / "check_idle_idle.saif").write_text(saif(4833000))
