# patches of the release 1.1 link restart, applied in this order to a copy of rtl/, tb/ and tests/
rtl.patch
unit.patch
tb.patch
