#!/bin/bash
# Ban list with a cell that the ECO has no replacement for

# The kit's ban list, then a two-input NAND of fractional drive, which is
# neither a repeater nor an inverting compound and is used all over the
# signed-off layout. The replacement stage must stop on it.
set -eu
cat "$1"
echo "NAND2xp33_ASAP7_75t_R"
