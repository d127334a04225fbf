559b72612cdbdba3410831a118b34efbb1862920cb3ce2b1b9c7aefbb0814070  6_final.def
