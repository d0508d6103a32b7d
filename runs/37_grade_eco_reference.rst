Run 37: the ECO reads its port budgets on extracted wires
=========================================================

Run 35's top sign-off failed on slack alone: setup -14.2 ps on ``w_last`` into
``u_front.last_s0`` (13 endpoints, 92.3 ps in all) and hold -0.4 ps in the shift mode at FF on
``hwdata[9]`` into ``u_ahb_slave.hold_wdata[9]``, where the flow's ECO had ended at +0.6 ps and
+8.9 ps. The grade's SDC takes every port budget's reference register from the clock arrivals at
the time it is read. The ECO read it before extraction, and its reference stood 24 ps earlier than
sign-off's (534.8 ps against 559.1 ps at SS), so every input read 24 ps better than at sign-off:

.. code-block:: text

   flow, SDC read before the parasitics:   w_last -> u_front.last_s0   +12.8 ps
   sign-off:                               w_last -> u_front.last_s0   -14.2 ps

The ECO now reads the SDC again after each extraction, and repairs hold once more in the shift mode
before setup's last repair. On run 34's routed top:

.. code-block:: text

   routed, extracted: worst slack max -116.6, worst slack min 8.0
   east clock branch balanced: 0 delay buffers out, 0 in, +0.3 ps at SS, +23.3 ps at FF
   after the ECO, extracted: worst slack max -3.2, tns max -4.8, worst slack min 10.2
   signoff run signoff/scu_top_fast.toml --only slack:
     PASS  slack  36 of 36 items passed; setup_slack_ns=0.010585 hold_slack_ns=0.002648

The router's last figure (-3.2 ps, on ``gen_slice[4].u_slice/scan_in[1]``) is the session that
extracted after the ECO; read with the SPEF ahead of the SDC the same database reads -0.3 ps there,
and sign-off +10.6 ps. The route stage still reads the SDC before its parasitics; only the ECO,
which decides the final figures, was changed.
