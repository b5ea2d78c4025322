rtl/ingest.sv
tests/unit/ingest_tb.sv
