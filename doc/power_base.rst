.. written by scripts/power_breakdown.py from the base's sign-off run release-3; do not edit

.. list-table:: Power by class, the base's sign-off run release-3
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock
     - 9.16
     - 32.0%
   * - sequential
     - 13.17
     - 46.0%
   * - combinational
     - 5.82
     - 20.3%
   * - macro
     - 0.48
     - 1.7%
   * - leakage
     - 0.02
     - 0.1%
   * - total (internal 18.39, switching 10.23)
     - 28.63
     - 100%

.. list-table:: Power by unit (mW), the base's sign-off run release-3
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
     - 6.01
     - 2.60
     - 0.00
     - 0.15
     - 1.54
     - 0.16
     - 0.33
     - 0.00
     - 0.00
     - 0.00
     - 10.79
   * - (top)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 5.28
     - 0.27
     - 0.46
     - 0.01
     - -0.00
     - 6.02
   * - u_passthru
     - 3.04
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.10
     - 1.37
     - 0.07
     - 0.14
     - 0.00
     - 4.73
   * - u_ingress
     - 1.21
     - 0.33
     - 0.00
     - 0.03
     - 0.24
     - 0.02
     - 0.05
     - 0.50
     - 0.00
     - 0.00
     - 2.37
   * - u_check
     - 0.81
     - 0.36
     - 0.39
     - 0.04
     - 0.15
     - 0.03
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.79
   * - u_lookup
     - 1.20
     - 0.17
     - 0.06
     - 0.06
     - 0.06
     - 0.08
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 1.63
   * - u_pcr
     - 0.71
     - 0.12
     - 0.03
     - 0.04
     - 0.03
     - 0.05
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
     - 0.02
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.18
   * - u_evq
     - 0.07
     - 0.00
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
     - 13.17
     - 3.58
     - 0.48
     - 0.37
     - 2.02
     - 5.75
     - 2.07
     - 1.03
     - 0.16
     - -0.00
     - 28.63

.. list-table:: The clock's split, the base's sign-off run release-3
   :header-rows: 1

   * - part
     - mW
   * - tree ahead of the clock gates (clk)
     - 5.53
   * - tree behind the clock gates
     - 2.02
   * - clock gate cells
     - 0.37
   * - tree ahead of the clock gates (pclk)
     - 0.23
   * - registers' own clock and data power (in sequential)
     - 13.17

.. list-table:: Registers by unit, the base's sign-off run release-3
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - register clocks held off
     - register power (mW)
     - clocked, seldom changed
     - their power (mW)
   * - u_section
     - 4677
     - 4324
     - 81%
     - 6.01
     - 471
     - 2.27
   * - u_passthru
     - 290
     - 0
     - 0%
     - 3.04
     - 0
     - 0.00
   * - u_ingress
     - 733
     - 705
     - 86%
     - 1.21
     - 24
     - 0.13
   * - u_lookup
     - 1139
     - 933
     - 80%
     - 1.20
     - 206
     - 1.04
   * - u_check
     - 1321
     - 1250
     - 91%
     - 0.81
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
     - 2219
     - 2191
     - 99%
     - 0.10
     - 11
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

.. list-table:: Memory accesses per packet, the base's sign-off run release-3 (24.46 cycles a packet, 3001 packets)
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

.. list-table:: Wide data paths, the base's sign-off run release-3
   :header-rows: 1

   * - path
     - logic (mW)
     - registers (mW)
   * - payload into the section banks (section align)
     - 1.82
     - 0.85
   * - section prepare and CRC
     - 0.20
     - 1.73
   * - section track
     - 0.03
     - 1.13
   * - section bank interfaces
     - 0.52
     - 0.11
   * - section records and verdict
     - 0.01
     - 1.03
   * - ingress payload and records
     - 0.33
     - 1.21
   * - event queue records
     - 0.00
     - 0.07
   * - checker bank interfaces
     - 0.27
     - 0.49
   * - 144-bit pass-through: buffers and port buffers on its nets
     - 1.45
     - 3.04

