=============================
Macro clock arrivals (full-2)
=============================

Clock arrival at the ``rclk`` and ``wclk`` pins of every macro in the routed
design of run full-2, from ``make clock-report`` on
``build/final/l2_prefetch.odb`` with the parasitics that ``make views``
extracted (``l2_prefetch_ss.spef`` and ``l2_prefetch_ff.spef``). Times are
in ps from the ``clk`` pin, early and late with 5% OCV, at SS and FF. The
arrivals end at the pins and need no macro timing, but the setup and hold
checks at these pins rest on the macros' typical-only views and are
estimates. The register clock pins of the same run arrive at 245.6 to
306.7 ps at SS.

.. code-block:: text

   macro                                                      pin      ss_min    ss_max    ff_min    ff_max
   u_search_engine.u_delta_table/u_copy_a_high/u_macro        rclk      254.5     291.7     170.9     195.8
   u_search_engine.u_delta_table/u_copy_a_high/u_macro        wclk      254.6     291.9     171.0     195.9
   u_search_engine.u_delta_table/u_copy_a_low/u_macro         rclk      242.5     276.4     161.6     184.1
   u_search_engine.u_delta_table/u_copy_a_low/u_macro         wclk      242.6     276.6     161.7     184.2
   u_search_engine.u_delta_table/u_copy_b_high/u_macro        rclk      219.2     247.4     137.7     154.9
   u_search_engine.u_delta_table/u_copy_b_high/u_macro        wclk      220.1     248.4     138.5     155.8
   u_search_engine.u_delta_table/u_copy_b_low/u_macro         rclk      238.7     271.7     157.8     179.5
   u_search_engine.u_delta_table/u_copy_b_low/u_macro         wclk      239.6     272.7     158.7     180.4
   u_search_engine.u_history_store/way[0].u_way.u_sram/u_macro rclk      260.7     299.6     177.2     203.5
   u_search_engine.u_history_store/way[0].u_way.u_sram/u_macro wclk      261.6     300.6     178.0     204.4
   u_search_engine.u_history_store/way[1].u_way.u_sram/u_macro rclk      260.5     299.3     177.0     203.2
   u_search_engine.u_history_store/way[1].u_way.u_sram/u_macro wclk      261.4     300.3     177.8     204.2
   u_search_engine.u_history_store/way[2].u_way.u_sram/u_macro rclk      260.6     299.4     177.1     203.3
   u_search_engine.u_history_store/way[2].u_way.u_sram/u_macro wclk      261.5     300.3     177.9     204.2
   u_search_engine.u_history_store/way[3].u_way.u_sram/u_macro rclk      259.2     297.7     175.6     201.6
   u_search_engine.u_history_store/way[3].u_way.u_sram/u_macro wclk      260.1     298.6     176.4     202.5
   u_search_engine.u_history_store/way[4].u_way.u_sram/u_macro rclk      258.1     296.1     174.4     200.0
   u_search_engine.u_history_store/way[4].u_way.u_sram/u_macro wclk      257.2     295.2     173.6     199.1
   u_search_engine.u_history_store/way[5].u_way.u_sram/u_macro rclk      256.9     294.8     173.4     198.8
   u_search_engine.u_history_store/way[5].u_way.u_sram/u_macro wclk      257.8     295.8     174.2     199.7
   u_search_engine.u_history_store/way[6].u_way.u_sram/u_macro rclk      254.0     291.1     170.4     195.2
   u_search_engine.u_history_store/way[6].u_way.u_sram/u_macro wclk      254.8     292.1     171.2     196.1
   u_search_engine.u_history_store/way[7].u_way.u_sram/u_macro rclk      253.0     289.9     169.4     194.0
   u_search_engine.u_history_store/way[7].u_way.u_sram/u_macro wclk      253.9     290.8     170.2     194.9
   u_search_engine.u_history_store/way[8].u_way.u_sram/u_macro rclk      254.6     291.7     171.0     195.8
   u_search_engine.u_history_store/way[8].u_way.u_sram/u_macro wclk      255.4     292.6     171.8     196.7
   u_search_engine.u_history_store/way[9].u_way.u_sram/u_macro rclk      253.9     291.0     170.3     195.1
   u_search_engine.u_history_store/way[9].u_way.u_sram/u_macro wclk      254.8     292.0     171.2     196.0
   u_search_engine.u_history_store/way[10].u_way.u_sram/u_macro rclk      236.1     269.0     152.7     173.8
   u_search_engine.u_history_store/way[10].u_way.u_sram/u_macro wclk      237.0     270.0     153.5     174.7
   u_search_engine.u_history_store/way[11].u_way.u_sram/u_macro rclk      235.9     268.7     152.5     173.4
   u_search_engine.u_history_store/way[11].u_way.u_sram/u_macro wclk      236.7     269.6     153.3     174.3
   u_search_engine.u_history_store/way[12].u_way.u_sram/u_macro rclk      234.7     267.2     151.2     171.9
   u_search_engine.u_history_store/way[12].u_way.u_sram/u_macro wclk      235.6     268.2     152.0     172.8
   u_search_engine.u_history_store/way[13].u_way.u_sram/u_macro rclk      234.1     266.4     150.5     171.1
   u_search_engine.u_history_store/way[13].u_way.u_sram/u_macro wclk      235.0     267.4     151.3     172.0
   u_search_engine.u_history_store/way[14].u_way.u_sram/u_macro rclk      231.6     263.2     147.7     167.7
   u_search_engine.u_history_store/way[14].u_way.u_sram/u_macro wclk      232.5     264.2     148.5     168.6
   u_search_engine.u_history_store/way[15].u_way.u_sram/u_macro rclk      231.1     262.5     147.0     166.8
   u_search_engine.u_history_store/way[15].u_way.u_sram/u_macro wclk      231.9     263.4     147.8     167.7
   u_search_engine.u_history_store/way[16].u_way.u_sram/u_macro rclk      247.6     282.8     166.7     190.3
   u_search_engine.u_history_store/way[16].u_way.u_sram/u_macro wclk      248.5     283.7     167.5     191.2
   u_search_engine.u_history_store/way[17].u_way.u_sram/u_macro rclk      247.3     282.4     166.4     189.9
   u_search_engine.u_history_store/way[17].u_way.u_sram/u_macro wclk      248.2     283.4     167.2     190.8
   u_search_engine.u_history_store/way[18].u_way.u_sram/u_macro rclk      246.2     280.9     165.2     188.5
   u_search_engine.u_history_store/way[18].u_way.u_sram/u_macro wclk      247.0     281.9     166.1     189.4
   u_search_engine.u_history_store/way[19].u_way.u_sram/u_macro rclk      245.1     279.6     164.2     187.2
   u_search_engine.u_history_store/way[19].u_way.u_sram/u_macro wclk      245.9     280.6     165.0     188.1
