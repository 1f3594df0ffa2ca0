#!/usr/bin/env bash
# Egress of a finished tile ahead of the next tile's ingress, with Icarus
# usage: tests/egress_first/run.sh, with RTL_DIR to test another copy of rtl/
exec bash "$(dirname "$0")/../common/run_bench.sh" egress_first +case=tests/cases/column_forward_top \
    +inverse_case=tests/cases/column_inverse
