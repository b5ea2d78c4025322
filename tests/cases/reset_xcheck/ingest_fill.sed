# rtl/ingest.sv
/^ *fill *<= 1'b0;$/d
