.. written by scripts/power_breakdown.py from signoff-12; do not edit

.. list-table:: Power by class, signoff-12
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock
     - 6.29
     - 36.2%
   * - sequential
     - 6.61
     - 38.0%
   * - combinational
     - 4.00
     - 23.0%
   * - macro
     - 0.48
     - 2.8%
   * - leakage
     - 0.02
     - 0.1%
   * - total (internal 10.23, switching 7.14)
     - 17.38
     - 100%

.. list-table:: Power by unit (mW), signoff-12
   :header-rows: 1

   * - unit
     - registers
     - logic
     - memories
     - clock gates
     - tree behind gates
     - tree ahead of gates
     - top-level buffers
     - port buffers
     - hold buffers
     - fill and tap
     - total
   * - u_passthru
     - 3.04
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.12
     - 1.63
     - 0.00
     - 0.16
     - 0.00
     - 4.94
   * - (top)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 3.71
     - 0.23
     - 0.55
     - 0.27
     - 0.00
     - 4.76
   * - u_section
     - 1.27
     - 0.35
     - 0.00
     - 0.16
     - 0.56
     - 0.05
     - 0.05
     - 0.00
     - 0.01
     - 0.00
     - 2.45
   * - u_ingress
     - 1.15
     - 0.24
     - 0.00
     - 0.03
     - 0.30
     - 0.02
     - 0.36
     - 0.06
     - 0.00
     - 0.00
     - 2.16
   * - u_check
     - 0.60
     - 0.49
     - 0.39
     - 0.05
     - 0.15
     - 0.03
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.73
   * - u_lookup
     - 0.22
     - 0.14
     - 0.06
     - 0.08
     - 0.06
     - 0.03
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.60
   * - u_pcr
     - 0.17
     - 0.13
     - 0.03
     - 0.05
     - 0.04
     - 0.03
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.47
   * - u_regs
     - 0.11
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.02
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.19
   * - u_evq
     - 0.03
     - 0.01
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.06
   * - u_core_rst
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_apb_rst
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - total
     - 6.60
     - 1.37
     - 0.48
     - 0.43
     - 1.12
     - 4.01
     - 2.33
     - 0.61
     - 0.44
     - 0.00
     - 17.38

.. list-table:: The clock's split, signoff-12
   :header-rows: 1

   * - part
     - mW
   * - tree ahead of the clock gates (clk)
     - 3.80
   * - tree behind the clock gates
     - 1.12
   * - clock gate cells
     - 0.43
   * - tree ahead of the clock gates (pclk)
     - 0.22
   * - registers' own clock and data power (in sequential)
     - 6.61

.. list-table:: Registers by unit, signoff-12
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - register clocks held off
     - register power (mW)
     - clocked, seldom changed
     - their power (mW)
   * - u_passthru
     - 290
     - 0
     - 0%
     - 3.04
     - 0
     - 0.00
   * - u_section
     - 4678
     - 4655
     - 96%
     - 1.27
     - 23
     - 0.12
   * - u_ingress
     - 733
     - 708
     - 87%
     - 1.15
     - 21
     - 0.11
   * - u_check
     - 1321
     - 1298
     - 94%
     - 0.60
     - 17
     - 0.09
   * - u_lookup
     - 1139
     - 1129
     - 97%
     - 0.22
     - 10
     - 0.05
   * - u_pcr
     - 1447
     - 1432
     - 98%
     - 0.17
     - 11
     - 0.06
   * - u_regs
     - 2224
     - 2193
     - 99%
     - 0.11
     - 12
     - 0.06
   * - u_evq
     - 653
     - 652
     - 100%
     - 0.03
     - 1
     - 0.01
   * - u_core_rst
     - 2
     - 0
     - 0%
     - 0.01
     - 2
     - 0.01
   * - u_apb_rst
     - 3
     - 0
     - 57%
     - 0.01
     - 0
     - 0.00
   * - (top)
     - 1
     - 0
     - 0%
     - 0.01
     - 1
     - 0.01
   * - spare cells
     - 26
     - 0
     - 100%
     - 0.00
     - 0
     - 0.00

.. list-table:: Memory accesses per packet, signoff-12 (24.46 cycles a packet, 3001 packets)
   :header-rows: 1

   * - memory
     - size
     - reads
     - writes
     - read energy (pJ)
     - write energy (pJ)
     - power (mW)
   * - u_check/u_check_bank0_hi
     - 512x64
     - 1.00
     - 1.00
     - 68.9
     - 80.0
     - 0.17
   * - u_check/u_check_bank0_lo
     - 512x64
     - 1.00
     - 1.00
     - 68.9
     - 80.0
     - 0.19
   * - u_check/u_check_bank1_hi
     - 512x64
     - 1.00
     - 0.00
     - 68.9
     - 80.0
     - 0.02
   * - u_check/u_check_bank1_lo
     - 512x64
     - 1.00
     - 0.00
     - 68.9
     - 80.0
     - 0.02
   * - u_lookup/u_lookup_way0
     - 512x64
     - 1.01
     - 0.26
     - 68.9
     - 80.0
     - 0.03
   * - u_lookup/u_lookup_way1
     - 512x64
     - 1.01
     - 0.18
     - 68.9
     - 80.0
     - 0.02
   * - u_pcr/u_pcr_hist
     - 256x64
     - 0.08
     - 0.17
     - 49.6
     - 63.4
     - 0.00
   * - u_pcr/u_pcr_state
     - 256x64
     - 0.37
     - 0.45
     - 49.6
     - 63.4
     - 0.03
   * - u_section/u_section_ram0
     - 512x64
     - 0.00
     - 0.03
     - 68.9
     - 80.0
     - 0.00
   * - u_section/u_section_ram1
     - 512x64
     - 0.00
     - 0.01
     - 68.9
     - 80.0
     - 0.00
   * - u_section/u_section_ram2
     - 512x64
     - 0.00
     - 0.01
     - 68.9
     - 80.0
     - 0.00
   * - u_section/u_section_ram3
     - 512x64
     - 0.00
     - 0.02
     - 68.9
     - 80.0
     - 0.00

.. list-table:: Wide data paths, signoff-12
   :header-rows: 1

   * - path
     - logic (mW)
     - registers (mW)
   * - payload into the section banks (section align)
     - 0.11
     - 0.48
   * - section prepare and CRC
     - 0.02
     - 0.15
   * - section track
     - 0.01
     - 0.27
   * - section bank interfaces
     - 0.20
     - 0.09
   * - section records and verdict
     - 0.00
     - 0.03
   * - ingress payload and records
     - 0.24
     - 1.15
   * - event queue records
     - 0.01
     - 0.03
   * - checker bank interfaces
     - 0.35
     - 0.49
   * - 144-bit pass-through: buffers and port buffers on its nets
     - 1.63
     - 3.04

