.. written by scripts/power_breakdown.py from signoff-14; do not edit

.. list-table:: Power by class, signoff-14
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock
     - 9.73
     - 33.1%
   * - sequential
     - 13.23
     - 45.0%
   * - combinational
     - 5.96
     - 20.3%
   * - macro
     - 0.48
     - 1.6%
   * - leakage
     - 0.02
     - 0.1%
   * - total (internal 18.92, switching 10.46)
     - 29.41
     - 100%

.. list-table:: Power by unit (mW), signoff-14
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
   * - u_section
     - 5.93
     - 2.65
     - 0.00
     - 0.15
     - 1.60
     - 0.17
     - 0.46
     - 0.00
     - 0.01
     - 0.00
     - 10.97
   * - (top)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 5.82
     - 0.38
     - 0.50
     - 0.04
     - -0.00
     - 6.75
   * - u_passthru
     - 3.12
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.13
     - 1.28
     - 0.05
     - 0.13
     - 0.00
     - 4.72
   * - u_ingress
     - 1.23
     - 0.31
     - 0.00
     - 0.03
     - 0.27
     - 0.02
     - 0.02
     - 0.33
     - 0.01
     - 0.00
     - 2.22
   * - u_check
     - 0.85
     - 0.37
     - 0.39
     - 0.04
     - 0.15
     - 0.04
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.85
   * - u_lookup
     - 1.19
     - 0.12
     - 0.06
     - 0.06
     - 0.06
     - 0.09
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.59
   * - u_pcr
     - 0.71
     - 0.12
     - 0.03
     - 0.04
     - 0.03
     - 0.06
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.99
   * - u_regs
     - 0.10
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.18
   * - u_evq
     - 0.07
     - 0.01
     - 0.00
     - 0.02
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.11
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
     - 13.23
     - 3.59
     - 0.48
     - 0.38
     - 2.11
     - 6.36
     - 2.18
     - 0.89
     - 0.19
     - -0.00
     - 29.41

.. list-table:: The clock's split, signoff-14
   :header-rows: 1

   * - part
     - mW
   * - tree ahead of the clock gates (clk)
     - 6.12
   * - tree behind the clock gates
     - 2.11
   * - clock gate cells
     - 0.38
   * - tree ahead of the clock gates (pclk)
     - 0.24
   * - registers' own clock and data power (in sequential)
     - 13.23

.. list-table:: Registers by unit, signoff-14
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - register clocks held off
     - register power (mW)
     - clocked, seldom changed
     - their power (mW)
   * - u_section
     - 4678
     - 4325
     - 81%
     - 5.93
     - 472
     - 2.29
   * - u_passthru
     - 290
     - 0
     - 0%
     - 3.12
     - 0
     - 0.00
   * - u_ingress
     - 733
     - 705
     - 86%
     - 1.23
     - 24
     - 0.13
   * - u_lookup
     - 1138
     - 933
     - 80%
     - 1.19
     - 205
     - 1.04
   * - u_check
     - 1321
     - 1250
     - 91%
     - 0.85
     - 65
     - 0.33
   * - u_pcr
     - 1447
     - 1323
     - 91%
     - 0.71
     - 120
     - 0.60
   * - u_regs
     - 2220
     - 2191
     - 99%
     - 0.10
     - 12
     - 0.06
   * - u_evq
     - 653
     - 641
     - 98%
     - 0.07
     - 12
     - 0.06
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
     - 28
     - 0
     - 100%
     - 0.00
     - 0
     - 0.00

.. list-table:: Memory accesses per packet, signoff-14 (24.46 cycles a packet, 3001 packets)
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

.. list-table:: Wide data paths, signoff-14
   :header-rows: 1

   * - path
     - logic (mW)
     - registers (mW)
   * - payload into the section banks (section align)
     - 1.97
     - 0.83
   * - section prepare and CRC
     - 0.20
     - 1.71
   * - section track
     - 0.03
     - 1.18
   * - section bank interfaces
     - 0.43
     - 0.09
   * - section records and verdict
     - 0.00
     - 0.98
   * - ingress payload and records
     - 0.31
     - 1.23
   * - event queue records
     - 0.01
     - 0.07
   * - checker bank interfaces
     - 0.29
     - 0.53
   * - 144-bit pass-through: buffers and port buffers on its nets
     - 1.34
     - 3.12

