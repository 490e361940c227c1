# Release 1.2 rebuilt from its commit 0be5fe3 by the same flow, recorded once for the ECO start
9b727dac34dd45b21747b27d3648beea36a8af65105052f72aaf4d8d06da000b  synth.v
764acc80a962e66aca3410aa1932142a8633b5b17f7e163510a1eac6a6402cf6  final.def
51085b6b8ab199807f5db51d9ffc46d9ce030db5bf7fcd78466220b46de402cd  final.v
