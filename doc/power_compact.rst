.. written by scripts/power_breakdown.py from signoff-14; do not edit

.. list-table:: Power by class, signoff-14
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock
     - 6.12
     - 35.7%
   * - sequential
     - 6.60
     - 38.4%
   * - combinational
     - 3.97
     - 23.1%
   * - macro
     - 0.48
     - 2.8%
   * - leakage
     - 0.02
     - 0.1%
   * - total (internal 9.91, switching 7.24)
     - 17.18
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
   * - u_passthru
     - 3.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.12
     - 1.61
     - 0.00
     - 0.19
     - 0.00
     - 4.94
   * - (top)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 3.51
     - 0.28
     - 0.56
     - 0.00
     - 0.00
     - 4.35
   * - u_section
     - 1.30
     - 0.38
     - 0.00
     - 0.16
     - 0.59
     - 0.05
     - 0.05
     - 0.00
     - 0.01
     - 0.00
     - 2.54
   * - u_ingress
     - 1.12
     - 0.34
     - 0.00
     - 0.03
     - 0.34
     - 0.02
     - 0.46
     - 0.01
     - 0.01
     - 0.00
     - 2.33
   * - u_check
     - 0.60
     - 0.40
     - 0.39
     - 0.04
     - 0.14
     - 0.03
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.62
   * - u_lookup
     - 0.22
     - 0.14
     - 0.06
     - 0.08
     - 0.07
     - 0.02
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.61
   * - u_pcr
     - 0.17
     - 0.18
     - 0.03
     - 0.05
     - 0.04
     - 0.02
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.50
   * - u_regs
     - 0.12
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.02
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.20
   * - u_evq
     - 0.02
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
     - 6.59
     - 1.44
     - 0.48
     - 0.43
     - 1.18
     - 3.80
     - 2.45
     - 0.57
     - 0.22
     - 0.00
     - 17.18

.. list-table:: The clock's split, signoff-14
   :header-rows: 1

   * - part
     - mW
   * - tree ahead of the clock gates (clk)
     - 3.59
   * - tree behind the clock gates
     - 1.18
   * - clock gate cells
     - 0.43
   * - tree ahead of the clock gates (pclk)
     - 0.21
   * - registers' own clock and data power (in sequential)
     - 6.60

.. list-table:: Registers by unit, signoff-14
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
     - 3.02
     - 0
     - 0.00
   * - u_section
     - 4678
     - 4655
     - 96%
     - 1.30
     - 23
     - 0.12
   * - u_ingress
     - 733
     - 708
     - 87%
     - 1.12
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
     - 1138
     - 1128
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
     - 0.12
     - 12
     - 0.06
   * - u_evq
     - 653
     - 652
     - 100%
     - 0.02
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
     - 25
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
     - 0.11
     - 0.50
   * - section prepare and CRC
     - 0.02
     - 0.15
   * - section track
     - 0.01
     - 0.28
   * - section bank interfaces
     - 0.23
     - 0.09
   * - section records and verdict
     - 0.00
     - 0.03
   * - ingress payload and records
     - 0.34
     - 1.12
   * - event queue records
     - 0.01
     - 0.02
   * - checker bank interfaces
     - 0.26
     - 0.49
   * - 144-bit pass-through: buffers and port buffers on its nets
     - 1.61
     - 3.02

