`verilator_config

// Kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// The scan chains are stitched after placement, so scan_in has no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/wasat_voq.sv" -match "*scan_in*"

// apb_reset clears apb_pready and apb_pslverr asynchronously and the other APB flops synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/wasat_voq.sv" -match "*apb_reset*"
lint_off -rule SYNCASYNCNET -file "*rtl/voq_apb_bridge.sv" -match "*apb_reset*"

// The bridge takes an access on apb_psel alone, and no register has a writable bit above bit 7
lint_off -rule UNUSEDSIGNAL -file "*rtl/voq_apb_bridge.sv" -match "*apb_penable*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/voq_apb_bridge.sv" -match "*apb_pwdata*"
