#!/usr/bin/env python3
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from durazno import banks as bk  # noqa: E402
from durazno import loop  # noqa: E402

SLOT = 0
EPOCH_LEN = 8192
START = 0.02
# measured phase of each epoch (slave against master, cycles) and the prompt amplitude
EPOCHS = [(0.48, 150), (-0.03, 3000), (-0.02, 3000), (-0.03, 3000), (-0.04, 3000)]


def q20(cycles):
    return int(round(cycles * (1 << 20))) & bk.MASK32


def load_epoch(banks, measured, amplitude):
    # Zero tangent sums are read at the middle of their step, so the prompts are written that much short.
    master = bk.tangent_value(0, bk.MASTER_TANGENT_SHIFT)
    slave = bk.tangent_value(0, bk.SLAVE_TANGENT_SHIFT)
    banks.set_master(SLOT, bk.CM_DUMP_P, bk.pack_dump(amplitude - master, master))
    banks.set_master(SLOT, bk.CM_DUMP_E, bk.pack_dump(amplitude // 2, 0))
    banks.set_master(SLOT, bk.CM_DUMP_L, bk.pack_dump(amplitude // 2, 0))
    angle = 2 * math.pi * measured
    for antenna in range(3):
        banks.set_slave(antenna, SLOT, bk.CS_DUMP_I, bk.pack_slave_dump(round(amplitude * math.cos(angle)) - slave, 0))
        banks.set_slave(antenna, SLOT, bk.CS_DUMP_Q, bk.pack_slave_dump(round(amplitude * math.sin(angle)) + slave, 0))


def last_value_unwrap(previous, measured):
    """Q12.20 unwrap against the last single difference."""
    delta = bk.sign_extend(q20(measured) - previous, 20)
    return bk.sign_extend(previous + delta, 32)


def main():
    banks = bk.Banks()
    banks.set_master(SLOT, bk.CM_RATE, 0x00100000 << 32 | 0x20000000)
    for antenna in range(3):
        banks.set_slave(antenna, SLOT, bk.CS_RATE_RUN, 0x00100000)
    banks.set_attitude(SLOT, bk.AT_BASELINE1, q20(START) << 32 | q20(START))

    old = bk.sign_extend(q20(START), 32)
    print(f"start: single difference and reference {START:+.3f}")
    print("epoch  measured  strong  reference  new method  last-value unwrap")
    for index, (measured, amplitude) in enumerate(EPOCHS, start=1):
        load_epoch(banks, measured, amplitude)
        trace = {}
        loop.process_dump(banks, SLOT, EPOCH_LEN, trace=trace)
        reference = bk.sign_extend(banks.attitude(SLOT, bk.AT_BASELINE1) >> 32, 32) / (1 << 20)
        new = trace["single_differences"][0] / (1 << 20)
        old = last_value_unwrap(old, measured)
        print(f"{index:5d}  {measured:+8.3f}  {str(trace['strong']):6s}  {reference:+9.4f}  {new:+10.4f}  "
              f"{old / (1 << 20):+17.4f}")


if __name__ == "__main__":
    main()
