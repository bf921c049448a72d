# Layout digest of build/flow/okenite_dpd_final.def, written by scripts/layout_digest.py
# group, entries, SHA-256 of the sorted entries
fill and taps          81818 63551901fa756bf61869c49b3f3fa6a264cb54366e87beb94efc490250497e53
outline                    1 6bec39af5d7916db0a5509811228a4cac7e0bf87feae345cc672d279dfe2d720
pins                     255 eb2565d37704faefd81f9fca902f277f3578c35c3e0561dde379b12a9e295d6b
top level               9807 a0b21c7aa0f0df40f3ec5ea940422c7d5884325ba1981c0afd0ca8c578a31a89
u_align_corr            6121 90bc170eb87f743a15903c8860f970ca6c5dc933caced7fa780bf0d8f15de8b9
u_axi_rst                  4 d240daef06cc23d1f6f0e59ff1e433a95adeb7476fed2ea6e93bde63da81fb3e
u_cap_ctrl              2763 6bd1ce1ed158a292ff2ade652f8347df6d1bfe9b41e13db8c15e2c1ed9be3411
u_cfg_axi                593 f490d12260aba3d87cfeccbeb032c5d65663b89bf8038c740669a92c84fbc052
u_cfg_regs               485 31819e60cbaf084e4d69dcb94f5f4b8d541b54dd7d2a27d9e7bbf6e9ef211ed3
u_core_rst                 4 cfcb8e7b2fa71e8f8a9d54628e8fbac2cc2d68bda848b66a294db9afbcda64b1
u_core_rst_in_axi          3 2690b63f0a0c9719146360c8a8257358b8e1b99124801efdf7f772bb165dcf72
u_core_window            499 4011f34b531bc8b3da88b2ccda112b8d26920b5ef4d45069e6f331ba8c1b7bab
u_dac_port                70 921fb87ed903c030b847e42b55c68a6d2bcd9cf0c6b03866862d55299daa4e5f
u_dac_rst                  4 3858eea1d21f7dea77f57b81685b23b373f9a88979037bee18d8d89eabc67657
u_dac_rst_in_axi           3 e28d50d023dd81567e538f81a5e65d7832cafbdfee9e8837d36ea3d08736da5a
u_dac_rst_in_core          3 efb778e98f17680180df4a7d8af8a0aade6dfa00cb4d94b99c5975210f729f4f
u_fit_array            13658 f0a070e4fd4b5c42a864c9398434b57ec316e20dff1ed2081e2ecc88dfe010c5
u_fit_feed             12802 1306d9a8c2f741a0db19b9c8b8d3e99ee1e18d6dc3fccfd78a0695c6c06ed8df
u_gate_cap                 1 b1d815353ef7ca7fe4330a50c366e9b145060e56d00086e40a12ab35a092e254
u_gate_enables            16 78b6f09e9a777ac5738357db580f76669cdc6269b69889650e29df91f4f009f1
u_gate_fit                 1 ee49799e4abd60738061a84b49a282fdce79738f646341f484b0491fdbc6d8a7
u_gate_solve               1 1a89c19c66a591980d927937e7b2fc9a31f58c6c0095abce97cbb244f502569e
u_gate_tx                592 94e0ddc7680bad00774ceb4265e8996a7b792b900a61a6a65c2e203091e9492b
u_obs_fifo              1867 7e6ba4eded26dfe1ca765b189c38e9e4983099d1b2322c40ad585fe8970e33ee
u_obs_port                30 d3f1005301557ab1c336fc9a844e824ac735165ba76d396c1ef7362588fa1b5b
u_obs_rst                  4 595fa1128a6c9a50709640d400972c801f7b261245ceaa29d1bd5779913fe09b
u_obs_rst_in_axi           3 ab42630eca6fe1425057c1f42ab2db70fb21e871c2dda4dfe6d805813cde8a20
u_solver                8614 bbfe542b7f94f26cc5e3a37232b29ca49eda88f8e0f895398d331e40f9d1776d
u_train_ctrl            1032 68bcb46110074108b18443084a0ba2b158d08c6b90d7d7badc9ba8322ccdf144
u_tx_mapper               38 09c73b918d67214939d8a6cbbaa6e3e6da656f029ca333c0cbff604ace021fa7
u_tx_ramp               1537 4c0a4091c5939d31a098c544507f5b5f93afe604ba9662c1d6dcce55be688500
u_tx_rrc                4530 aa935d82fe11a6268439e61ea6699fd923ffef2b8b5b755b45d58c45e6fc11a1
u_tx_symbol_in           543 21c2dd871e5fdf50751ebbd3e759d281c5142ab371d367cf58dc39dd9c0c3f78
u_tx_table              1044 84033d13317958b144f1307898e50b64f2e1be5fad2e60299ba18c4800363375
